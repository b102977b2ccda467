FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) MUD_RTL="$(MUD_RTL)" FLOW_VARIANT=$(VARIANT)

.PHONY: ci synth floorplan place ir-floorplan check-floorplan check-floorplan-bad ci-place ci-stages cts route final signoff clean

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SYNTHESIS
synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth
	python3 scripts/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_units.txt

# FLOORPLAN, POWER GRID AND IR
floorplan: synth
	$(ORFS) $(PLACE_CORNERS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" floorplan

ir-floorplan: floorplan
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=flow/ir.tcl RUN_LOG_NAME_STEM=2_ir

# PLACEMENT
place: floorplan
	$(ORFS) $(PLACE_CORNERS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" place
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

check-floorplan:
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-bad:
	$(ORFS) $(PLACE_CORNERS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  MUD_CHECK_CASE=tests/cases/bad_floorplan.tcl > /dev/null 2>&1; \
	  grep -E "^FAIL" $(LOGS)/check_floorplan_bad.log; \
	  grep -q "^FAIL .* orientation R180" $(LOGS)/check_floorplan_bad.log && \
	  grep -q "^FAIL pins on their sides .*ant_in_data\[0\] (north)" $(LOGS)/check_floorplan_bad.log && \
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
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" cts

# ROUTING
route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" route

# FILL, FINAL REPORT AND GDS
final: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" finish
	$(ORFS) run RUN_SCRIPT=flow/report_final.tcl RUN_LOG_NAME_STEM=6_report_final

# SIGN-OFF
# The whole sign-off run, then the project's own checks on the final database. Both run even when one fails.
signoff: final
	status=0; \
	signoff run signoff/mud.toml || status=1; \
	bash scripts/own_checks.sh $(RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(WORK)
