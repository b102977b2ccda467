# Deliberately broken floorplan for the floorplan check: one channel bank turned to R180 and one antenna pin moved to
# the north edge. The check must reject it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
set die [$block getDieArea]
place_pin -pin_name {ant_in_data[0]} -layer M5 -location [list [expr {[$die dx] / 2000.0}] [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary
