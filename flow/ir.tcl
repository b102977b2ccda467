source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# MACRO POWER
# Only the macros draw current at the floorplan. Cells count as zero, and the tie cells that the floorplan
# dropped on macro pins are taken out of this session until placement legalizes them.
set macro_power {fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3 fakeregfile_64x64 1.5e-3}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# FEED POINTS
# A bump feeds the 10 um of its rail's M9 strap nearest to it that lie under its 10 um square (flow/bumps.tcl).
source flow/bumps.tcl
set supply [expr {$::env(VOLTAGE)}]
set limit_pct 2.0
set report [open $::env(REPORTS_DIR)/2_ir.txt w]
foreach net {VDD VSS} {
  set sources [open $::env(OBJECTS_DIR)/ir_$net.vsrc w]
  foreach {x y} [mud_bump_landings $net] {
    puts $sources [format "%.3f,%.3f,10.0,%.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $sources

  analyze_power_grid -net $net -corner slow -vsrc $::env(OBJECTS_DIR)/ir_$net.vsrc \
    -voltage_file $::env(REPORTS_DIR)/2_ir_$net.csv
  set worst 0.0
  set stream [open $::env(REPORTS_DIR)/2_ir_$net.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  set pct [expr {100.0 * $worst / $supply}]
  puts $report [format "%s worst_drop_mv %.2f worst_drop_pct %.3f limit_pct %.1f %s" $net [expr {1000 * $worst}] $pct $limit_pct \
    [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/2_ir.txt]
