FLOW_HOME ?= /opt/orfs/flow
# Every stage runs on 12 threads, the count that built the released databases. Placement, repair and routing
# can come out differently on another count, so the count is fixed here (a NUM_CORES on the command line is
# overridden) and is part of the first stage's key.
override NUM_CORES := 12
MUD_RTL   ?= $(sort $(wildcard rtl/*.sv))
VARIANT   ?= base

WORK    = build/flow
RESULTS = $(WORK)/results/asap7/mud/$(VARIANT)
REPORTS = $(WORK)/reports/asap7/mud/$(VARIANT)
LOGS    = $(WORK)/logs/asap7/mud/$(VARIANT)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin. Synthesis
# also leaves out scan flops, clock gates and SLVT; later stages may size scan flops and use SLVT.
DONT_USE_COMMON = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
DONT_USE_SYNTH  = $(DONT_USE_COMMON) SDF* *_ASAP7_75t_SL
DONT_USE_LAYOUT = $(DONT_USE_COMMON)

# Placement repairs setup only, so the stages up to it load the slow corner alone, which halves the timer's work.
# The clock tree and hold repair take both corners from flow/config.mk.
PLACE_CORNERS = CORNERS=slow

# Each stage is kept while its key holds: the previous stage's key, its command and the content of its inputs
# below (scripts/stage.py). The tools' versions and the thread count are part of the first key.
STAGE          = python3 scripts/stage.py $(WORK) $(VARIANT)
TOOLS          = $(shell yosys -V) openroad $(shell openroad -version 2>/dev/null | tail -1) threads $(NUM_CORES)
CONFIG_COMMON  = flow/config.mk@SOURCES|LIBRARIES AND CORNERS|ROUTING LAYERS
SYNTH_IN       = "$(CONFIG_COMMON)|SYNTHESIS" $(MUD_RTL) constraints/mud_func.sdc scripts/unit_cells.py \
                 flow/synth_canonicalize.tcl
FLOORPLAN_IN   = "flow/config.mk@FLOORPLAN" flow/outline.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_IN       = "flow/config.mk@PLACEMENT" flow/place.tcl flow/scan_chains.tcl flow/global_place.tcl \
                 flow/detail_place.tcl flow/report_place.tcl flow/cell_summary.tcl
CTS_IN         = "flow/config.mk@CLOCK TREE" flow/cts.tcl flow/cts_repair.tcl flow/clock_balance.tcl \
                 flow/scan_reorder.tcl flow/clock_report.tcl flow/clock_figures.tcl constraints/mud_func.sdc
ROUTE_IN       = "flow/config.mk@ROUTING" flow/global_route.tcl
ECO_IN         = flow/eco_extract.tcl flow/eco.tcl
FINAL_IN       = "flow/config.mk@FINAL REPORT" flow/final_report.tcl flow/report_final.tcl flow/cell_summary.tcl \
                 flow/clock_figures.tcl flow/clock_figures_final.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) MUD_RTL="$(MUD_RTL)" FLOW_VARIANT=$(VARIANT)

.PHONY: ci synth floorplan place ir-floorplan power-sources check-floorplan check-floorplan-bad ci-place ci-stages cts route eco final eco-leakage signoff \
        views check-views check-views-bad clean

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SYNTHESIS
synth:
	$(STAGE) begin synth "$(TOOLS) $(DONT_USE_SYNTH)" $(SYNTH_IN)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth
	python3 scripts/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_units.txt
	$(STAGE) end synth

# FLOORPLAN, POWER GRID AND IR
floorplan: synth
	$(STAGE) begin floorplan "$(PLACE_CORNERS) $(DONT_USE_LAYOUT)" $(FLOORPLAN_IN)
	$(ORFS) $(PLACE_CORNERS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" floorplan
	$(STAGE) end floorplan

ir-floorplan: floorplan
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=flow/ir.tcl RUN_LOG_NAME_STEM=2_ir

# Sign-off's IR feed points at the bump landings (signoff/power_sources.toml, committed with its generator)
power-sources: floorplan
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=flow/power_sources.tcl RUN_LOG_NAME_STEM=2_power_sources

# PLACEMENT
place: floorplan
	$(STAGE) begin place "$(PLACE_CORNERS) $(DONT_USE_LAYOUT)" $(PLACE_IN)
	$(ORFS) $(PLACE_CORNERS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" place
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(STAGE) end place

check-floorplan:
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-bad:
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  MUD_CHECK_CASE=tests/cases/bad_floorplan.tcl > /dev/null 2>&1; \
	  grep -E "^FAIL" $(LOGS)/check_floorplan_bad.log; \
	  grep -q "^FAIL .* orientation R180" $(LOGS)/check_floorplan_bad.log && \
	  grep -q "^FAIL pins on their sides .*ant_in_data\[0\] (north)" $(LOGS)/check_floorplan_bad.log && \
	  grep -q "^FAIL die 221.616 x 140.130 um, aspect 1.5815" $(LOGS)/check_floorplan_bad.log && \
	  echo "bad case rejected as expected"

# CI: synthesis, floorplan and global placement in a variant of their own, without timing-driven steps
ci-place:
	$(MAKE) --no-print-directory VARIANT=ci ci-stages

ci-stages: synth
	$(ORFS) $(PLACE_CORNERS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 \
	  $(RESULTS)/3_3_place_gp.odb
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan MUD_STAGE=3_3_place_gp

# CLOCK TREE
# Both corners from here on, so hold is repaired at the fast corner.
cts: place
	$(STAGE) begin cts "$(DONT_USE_LAYOUT)" $(CTS_IN)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" cts
	$(STAGE) end cts

# ROUTING
route: cts
	$(STAGE) begin route "$(DONT_USE_LAYOUT)" $(ROUTE_IN)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" $(RESULTS)/5_3_fillcell.odb
	$(STAGE) end route

# ECO ON THE ROUTED DATABASE: extracted timing at both corners, repair, and routing of the changed nets
# The flow's run target always runs, and its GDS merge always repeats (it depends on a phony check), so the ECO
# and final stages run only while scripts/stage.py calls them pending, that is when it has found their inputs
# changed; a kept stage's database and GDS are not written again.
# ECO_NEW_CELLS=0, the default, keeps the ECO to Vt swaps, which change no wire; whatever they leave goes to
# sign-off. With ECO_NEW_CELLS=1 the ECO may add buffers and routes them again, which in run4 stopped three times
# with DRT-1231 (a pin without access point) on nets that it had not touched, after 55 minutes a pass.
ECO_NEW_CELLS ?= 0
eco: route
	$(STAGE) begin eco "$(DONT_USE_LAYOUT) ECO_NEW_CELLS=$(ECO_NEW_CELLS)" $(ECO_IN)
	if $(STAGE) pending eco; then \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" MUD_ECO_NEW_CELLS=$(ECO_NEW_CELLS) run RUN_SCRIPT=flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco; \
	fi
	$(STAGE) end eco

# FILL, FINAL REPORT AND GDS
final: eco
	$(STAGE) begin final "$(DONT_USE_LAYOUT)" $(FINAL_IN)
	if $(STAGE) pending final; then \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" finish && \
	  $(ORFS) run RUN_SCRIPT=flow/report_final.tcl RUN_LOG_NAME_STEM=6_report_final && \
	  $(ORFS) run RUN_SCRIPT=flow/clock_figures_final.tcl RUN_LOG_NAME_STEM=6_clock_figures; \
	fi
	$(STAGE) end final

# LEAKAGE RECOVERY
# Vt swaps on the final database, written as a variant of its own (leakage) with the flow's GDS step. No wire
# changes, so the final SPEF and SDC still hold and are copied. Its stage key follows the final stage's.
LEAKAGE         = $(WORK)/results/asap7/mud/leakage
LEAKAGE_THREADS = 3
LEAKAGE_IN      = flow/eco_leakage.tcl
eco-leakage: final
	STAGE_START_VARIANT=$(VARIANT) python3 scripts/stage.py $(WORK) leakage begin leakage \
	  "$(DONT_USE_LAYOUT) $(VARIANT) $(LEAKAGE_THREADS)" $(LEAKAGE_IN)
	if python3 scripts/stage.py $(WORK) leakage pending leakage; then \
	  $(ORFS) NUM_CORES=$(LEAKAGE_THREADS) FLOW_VARIANT=leakage DONT_USE_CELLS="$(DONT_USE_LAYOUT)" MUD_ECO_START=$(RESULTS) \
	    run RUN_SCRIPT=flow/eco_leakage.tcl RUN_LOG_NAME_STEM=7_eco_leakage && \
	  $(ORFS) FLOW_VARIANT=leakage do-gds; \
	fi
	python3 scripts/stage.py $(WORK) leakage end leakage

# SIGN-OFF
# The whole sign-off run of mud and of its leakage ECO (mud_eco), then the project's own checks on both final
# databases. Each runs even when another fails. SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_ARGS ?=
signoff: final eco-leakage
	status=0; \
	signoff run signoff/mud.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mud_eco.toml $(SIGNOFF_ARGS) || status=1; \
	bash scripts/own_checks.sh $(RESULTS)/6_final.odb $(LEAKAGE)/6_final.odb || status=1; \
	exit $$status

# HAND-OFF VIEWS
# From the leakage ECO's database, the one that is handed off. Each Liberty view is written in a session that loads
# its corner alone, and each mode's SDC in one with both corners. ASAP7 has one set of extraction rules, so one
# SPEF serves both corners. The netlist is the ECO's, which leaves out fill, decap and tap cells because they carry
# no logic and the kit has no Liberty for them.
VIEWS = build/views
views: eco-leakage
	mkdir -p $(VIEWS)
	$(ORFS) FLOW_VARIANT=leakage CORNERS=slow MUD_VIEWS=$(VIEWS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow
	$(ORFS) FLOW_VARIANT=leakage CORNERS=fast MUD_VIEWS=$(VIEWS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast
	$(ORFS) FLOW_VARIANT=leakage MUD_VIEWS=$(VIEWS) MUD_MODE=func run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_func
	$(ORFS) FLOW_VARIANT=leakage MUD_VIEWS=$(VIEWS) MUD_MODE=shift run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_shift
	$(ORFS) FLOW_VARIANT=leakage MUD_VIEWS=$(VIEWS) run RUN_SCRIPT=flow/pins.tcl RUN_LOG_NAME_STEM=7_views_pins
	cp $(LEAKAGE)/6_final.gds $(VIEWS)/mud.gds
	cp $(LEAKAGE)/6_final.v $(VIEWS)/mud.v
	cp $(LEAKAGE)/6_final.spef $(VIEWS)/mud.spef
	bash scripts/check_views.sh $(VIEWS)

check-views:
	bash scripts/check_views.sh $(VIEWS)

# The fault case must fail on a missing port, a missing arc and fast figures that are not below the slow ones.
check-views-bad:
	mkdir -p build/checks
	bash scripts/check_views.sh --case tests/cases/bad_views.tcl $(VIEWS) > build/checks/views_bad.log 2>&1; \
	  status=$$?; \
	  grep -E "^FAIL" build/checks/views_bad.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL ff view misses ports of the netlist (1): flt_tuser$$" build/checks/views_bad.log && \
	  grep -q "^FAIL ff view lacks arcs (1): irq (Reg Clk to Q)$$" build/checks/views_bad.log && \
	  grep -q "^FAIL ff clock-to-output is not below 0.8 of ss" build/checks/views_bad.log && \
	  echo "bad case rejected as expected"

clean:
	rm -rf $(WORK)
