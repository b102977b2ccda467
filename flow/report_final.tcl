source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# CELLS AND AREA
source flow/cell_summary.tcl
set summary [mud_cell_summary]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/6_final_summary.txt w]
puts $report "cells [dict get $summary cells]"
foreach flavour {R L SL} {
  puts $report [format "vt_%s_pct %.1f" $flavour [expr {100.0 * [dict get $summary $flavour] / [dict get $summary cells]}]]
}
set cell_area [dict get $summary cell_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + [dict get $summary macro_area]) / $core_area}]]
puts $report [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_summary.txt]

# PICTURE
# Supply nets hide the routing, so they are left out of view.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/6_final.png
