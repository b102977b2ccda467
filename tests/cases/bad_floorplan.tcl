# Deliberately broken floorplan for the floorplan check: one channel bank turned to R180, one antenna pin moved to
# the north edge, the core cut by a quarter of its height, and the die of the earlier outline (221.616 x 140.130 um,
# 1.58:1, a 1.6:1 core with equal margins). The check must reject each of them.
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

# CORE CUT
# A lower core raises the starting utilization and the aspect.
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 4}]]

# OLD DIE
# The outline before the die was made 1.6:1: the core, not the die, was 1.6:1.
$block setDieArea [odb::new_Rect 0 0 [expr {round(221.616 * [$block getDbUnitsPerMicron])}] [expr {round(140.130 * [$block getDbUnitsPerMicron])}]]
