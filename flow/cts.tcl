# CLOCK WIRES
# The platform's estimate is the stack's mean resistance, almost three times that of M5, where the trunks run.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The builder clocks SRAMs on a tree of their own, well ahead of their registers: off now, on the leaves later.
global mud_macro_clock_pins
set mud_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend mud_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $mud_macro_clock_pins] macro clock pins taken off the clock nets"

# CLOCK GATES AT THEIR SINKS
# A far gate's subtree spreads its leaves (antenna bus: 70 ps at SS): one ICGx4 LVT gate or clone a group of its
# registers within MUD_GATE_RADIUS um, at the group's centre.

# K-means on Manhattan distance: returns {groups centres radius}, groups as lists of indices into points.
proc mud_kmeans {points k} {
  # Seeds: the first point, then each time the point farthest from every seed so far.
  set seeds [list [lindex $points 0]]
  while {[llength $seeds] < $k} {
    set best ""
    set best_distance -1
    foreach point $points {
      set near 1e30
      foreach seed $seeds {
        set near [expr {min($near, abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1]))}]
      }
      if {$near > $best_distance} {
        set best $point
        set best_distance $near
      }
    }
    lappend seeds $best
  }
  set centres $seeds
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $k {}]
    set index 0
    foreach point $points {
      set choice 0
      set near 1e30
      for {set c 0} {$c < $k} {incr c} {
        lassign [lindex $centres $c] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $near} {
          set near $distance
          set choice $c
        }
      }
      lset groups $choice [concat [lindex $groups $choice] $index]
      incr index
    }
    set moved {}
    for {set c 0} {$c < $k} {incr c} {
      set members [lindex $groups $c]
      if {![llength $members]} {
        lappend moved [lindex $centres $c]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach m $members {
        set sx [expr {$sx + [lindex $points $m 0]}]
        set sy [expr {$sy + [lindex $points $m 1]}]
      }
      lappend moved [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set radius 0.0
  for {set c 0} {$c < $k} {incr c} {
    lassign [lindex $centres $c] cx cy
    foreach m [lindex $groups $c] {
      set radius [expr {max($radius, abs([lindex $points $m 0] - $cx) + abs([lindex $points $m 1] - $cy))}]
    }
  }
  return [list $groups $centres $radius]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set gate_radius $::env(MUD_GATE_RADIUS)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
      set box [$term getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  for {set k 1} {$k <= 8} {incr k} {
    lassign [mud_kmeans $points $k] groups centres radius
    if {$radius <= $gate_radius} {
      break
    }
  }
  set k [llength $groups]
  for {set c 0} {$c < $k} {incr c} {
    set members [lindex $groups $c]
    if {![llength $members]} {
      continue
    }
    if {$c == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_split$c"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set out [odb::dbNet_create $block "[$net getName]_split$c"]
      $out setSigType CLOCK
      [$inst findITerm GCLK] connect $out
      foreach m $members {
        set term [lindex $sinks $m]
        $term disconnect
        $term connect $out
      }
      incr clones
    }
    lassign [lindex $centres $c] cx cy
    $inst setLocation [expr {round($cx * $dbu - [$gate_master getWidth] / 2.0)}] \
      [expr {round($cy * $dbu - [$gate_master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
  if {$k > 1} {
    utl::info FLW 970 [format "gate %s: %d registers in %d groups within %.1f um of their centres" [$gate getName] \
      [llength $sinks] $k $radius]
  }
}
utl::info FLW 971 "[llength $gates] clock gates sized to [$gate_master getName] at their registers' centre, $clones clones"
# The clones' shared enable nets span their groups (antenna bus: 1 ns of slew at SS): repaired, then legalized.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design
global_connect
detailed_placement
