source $::env(SCRIPTS_DIR)/load.tcl

# DATABASE AND PARASITICS
# Both corners are loaded, so that each port budget's reference register is the one nearest the mean clock
# arrival at both.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS OF ONE MODE
# Sign-off holds the test controls by case analysis in func, so the flow's MUD_SCAN_FREE is dropped here.
unset -nocomplain ::env(MUD_SCAN_FREE)
set ::clock_tree_built 1
read_sdc constraints/mud_$::env(MUD_MODE).sdc
write_sdc -no_timestamp $::env(MUD_VIEWS)/mud_$::env(MUD_MODE).sdc
