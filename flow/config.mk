export PLATFORM        = asap7
export DESIGN_NAME     = mud
export DESIGN_NICKNAME = mud

# SOURCES
export VERILOG_FILES      = $(MUD_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/mud_func.sdc
export MUD_SDC            = constraints/mud_func.sdc
export MUD_SCAN_FREE      = 1

MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers, ties and hold buffers are RVT.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ROUTING LAYERS
# Placement, the tree and repair estimate wires on these layers too.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# SYNTHESIS
export SYNTH_CANONICALIZE_TCL  = flow/synth_canonicalize.tcl
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = flow/outline.tcl
export FOOTPRINT_TCL      = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MUD_UTILIZATION    = 0.53
export MUD_ASPECT         = 1.6
# The outline is fixed at RTL freeze (ecd6a9d) and stays whatever a later synthesis gives. The die is 1.6:1,
# since its height is the row shared with the neighbouring blocks: 222.912 x 139.320 um (4,128 sites by 516 rows).
# Its core, inside the 2.16 um margin, is 218.592 x 135.000 um (500 rows), where the freeze's 10,514.9 um2 of
# synthesized cells and 5,149.8 um2 of macros fill 53.08%.
export MUD_CORE_WIDTH     = 218.592
export MUD_CORE_HEIGHT    = 135.000
export MUD_CORRIDOR       = 22.0
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = flow/pdn.tcl

# Timing repair at the floorplan sees no wires and ran for minutes on the bring-up netlist. The synthesis
# buffers are removed instead, and placement repairs the design with wires.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY       = 0.60
# Timing-driven global placement rebuffers all 77,000 nets in each of its rounds and had not finished one round
# after 20 minutes. Setup is repaired once, before legalization, instead.
export GPL_TIMING_DRIVEN   = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/detail_place.tcl
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10

# CLOCK TREE
# Timing is repaired in the tree's own hook, after the constraints are read again on the built tree.
export PRE_CTS_TCL            = flow/cts.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers: an RVT tree gave 420 to 530 ps of insertion at SS, and more skew between gated branches.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Each clock gate's registers are split into groups within this many um (Manhattan) of their centre, one gate
# or clone a group (flow/cts.tcl).
export MUD_GATE_RADIUS        = 40

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route.tcl
# Detailed routing of the 89,000-cell design took 60 to 80 minutes a pass in its first passes on 8 threads; the
# bound keeps a run that does not converge inside a working day. Violations left are read by sign-off's drc.
export DETAILED_ROUTE_END_ITERATION = 30

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
