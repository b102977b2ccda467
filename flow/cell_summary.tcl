# CELL SUMMARY
# Counts and areas of the standard cells, taps, fill and decap left out, and the macros' area apart.
proc mud_cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set summary [dict create cells 0 flops 0 scan_flops 0 R 0 L 0 SL 0 cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set summary macro_area [expr {[dict get $summary macro_area] + $area}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr summary cells
    dict set summary cell_area [expr {[dict get $summary cell_area] + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr summary $flavour
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      dict incr summary flops
    }
    if {[string match SDF* $name]} {
      dict incr summary scan_flops
    }
  }
  return $summary
}
