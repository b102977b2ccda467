source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING
# Slow corner, with derates and uncertainty from the SDC. Hold is only indicative before the clock tree.
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $::env(REPORTS_DIR)/3_place_setup.txt

# CELLS AND AREA
source flow/cell_summary.tcl
set summary [mud_cell_summary]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [lindex [exec grep free_area_um2 $::env(REPORTS_DIR)/floorplan.txt] 1]
foreach key {cells flops scan_flops} {
  puts $report "$key [dict get $summary $key]"
}
foreach flavour {R L SL} {
  puts $report [format "vt_%s_pct %.1f" $flavour [expr {100.0 * [dict get $summary $flavour] / [dict get $summary cells]}]]
}
set cell_area [dict get $summary cell_area]
set macro_area [dict get $summary macro_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "free_utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]

# PICTURE
# Supply nets hide the cells, so only the upper mesh is left in view.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/3_place.png
