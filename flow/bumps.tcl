# BUMP LANDINGS
# The integration notes assume that each rail has a bump every 40 um, VSS offset by half a pitch, and that a bump
# lands on the 10 um of its rail's M9 strap nearest to it. flow/ir.tcl feeds the floorplan's IR analysis there,
# and flow/power_sources.tcl writes the same landings for sign-off.

# The bump grid's offset of each rail, in um.
set mud_bump_offsets {VDD 20.0 VSS 0.0}

# {x y ...}: the centre of each landing of the net's bumps, in um, x on the nearest M9 strap.
proc mud_bump_landings {net} {
  global mud_bump_offsets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set offset [dict get $mud_bump_offsets $net]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {![llength $straps]} {
    utl::error FLW 954 "$net has no M9 strap"
  }
  set landings {}
  for {set x [expr {$offset + 10.0}]} {$x < $width} {set x [expr {$x + 40.0}]} {
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    for {set y [expr {$offset + 10.0}]} {$y < $height} {set y [expr {$y + 40.0}]} {
      lappend landings $nearest $y
    }
  }
  return $landings
}
