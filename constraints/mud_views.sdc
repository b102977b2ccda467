# TEST CONTROLS
# scan_en and test_mode stay free, as in the implementation flow, so that the views keep their arcs.
set ::env(MUD_SCAN_FREE) 1

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model adds an input's driving cell to every arc from that input, the clock ports' included, and
# the SoC times its own drivers into the block. The functional constraints are read with set_driving_cell
# switched off for that reason.
rename set_driving_cell mud_set_driving_cell
proc set_driving_cell {args} {}
source constraints/mud_func.sdc
rename set_driving_cell {}
rename mud_set_driving_cell set_driving_cell
