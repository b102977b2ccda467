# Clock figures and hold buffers by class (flow/clock_figures.tcl) on the final database, with the final
# stage's extracted parasitics read for each corner. Run by the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source flow/clock_figures.tcl
mud_clock_figures $::env(REPORTS_DIR)/6_clock_figures.txt
