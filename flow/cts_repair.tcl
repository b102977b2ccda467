# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net of the nearest register on its former clock net that no gate drives,
# so the macro is clocked with the registers that feed and sample it.
global mud_macro_clock_pins
set block [ord::get_db_block]
proc mud_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc mud_root_net {net} {
  # Walks up through clock buffers and inverters to the net that the port or a clock gate drives.
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
    } elseif {[[$iterm getInst] isPlaced] && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops > 0 && [regexp {^BUF} $driver_master]} {
    lappend leaves $net [[mud_root_net $net] getName]
  }
}

foreach entry $mud_macro_clock_pins {
  lassign $entry iterm root_name
  lassign [mud_pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach {net root} $leaves {
    if {$root ne $root_name} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      lassign [mud_pin_center $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "no register leaf on $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  utl::info FLW 922 [format "%s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now that the
# tree exists, ahead of timing repair.
set ::clock_tree_built 1
source $::env(MUD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
source flow/clock_report.tcl
