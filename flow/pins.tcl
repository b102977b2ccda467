# PINS BY EDGE AND LAYER
# Writes MUD_VIEWS/pins.txt: for each signal port its edge, layer and place along the edge (um from the die's
# south-west corner), then the count of pins by edge and layer. Supply pins (the M9 straps) are left out. For the
# integration notes (doc/integration.rst, Neighbours).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
set counts [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "[$bterm getName] has [llength $pins] pins, one expected"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along [expr {($y - [$die yMin]) / $dbu}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along [expr {($y - [$die yMin]) / $dbu}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set along [expr {($x - [$die xMin]) / $dbu}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along [expr {($x - [$die xMin]) / $dbu}]
  } else {
    error "[$bterm getName] is not on the die's edge"
  }
  lappend lines [format "%-24s %-6s %-4s %9.3f" [$bterm getName] $edge $layer $along]
  dict incr counts "$edge $layer"
}
set report [open $::env(MUD_VIEWS)/pins.txt w]
puts $report "# written by flow/pins.tcl from the 6_final.odb of the $::env(FLOW_VARIANT) variant"
puts $report "# port edge layer um-along-edge (from the south-west corner)"
puts $report [join $lines "\n"]
puts $report "# pins by edge and layer"
foreach key [lsort [dict keys $counts]] {
  puts $report [format "# %-6s %-4s %4d" {*}$key [dict get $counts $key]]
}
close $report
foreach key [lsort [dict keys $counts]] {
  puts [format "pins %-6s %-4s %4d" {*}$key [dict get $counts $key]]
}
