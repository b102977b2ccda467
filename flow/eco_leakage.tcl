source $::env(SCRIPTS_DIR)/load.tcl

# FROZEN DATABASE AND PARASITICS
# The start is the final stage of the frozen variant. Its SDC is the flow's functional one with scan_en and
# test_mode left free, which times every functional path and every scan hop at the 1 GHz core clock, so it is at
# least as strict as either sign-off mode (shift runs at 200 MHz). A swap changes no wire, so the start's SPEF
# holds for the result.
set start $::env(MUD_ECO_START)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/6_final.spef
}
set block [ord::get_db_block]
set began [clock seconds]

proc mud_progress {id message} {
  set elapsed [expr {[clock seconds] - $::began}]
  utl::info FLW $id [format "%s (%d:%02d) %s" [clock format [clock seconds] -format %H:%M:%S] [expr {$elapsed / 60}] \
    [expr {$elapsed % 60}] $message]
}

# LEAKAGE AT TT
# A cell's leakage is its Liberty's leakage_power without a when condition (the state average), summed over the
# supply pins. Flops, latches and clock gates have these groups too.
set leakage [dict create]
foreach file $::env(TC_NLDM_LIB_FILES) {
  set channel [open |[list zcat -f $file | grep -E {^ *(cell \(|leakage_power|value :|when :|related_pg_pin)}]]
  set group 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      dict set leakage $cell 0.0
      set group 0
    } elseif {[string match *leakage_power* $line]} {
      set group 1
      set conditional 0
      set value 0.0
    } elseif {$group && [regexp {value\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
    } elseif {$group && [string match *when* $line]} {
      set conditional 1
    } elseif {$group && [string match *related_pg_pin* $line]} {
      if {!$conditional} {
        dict set leakage $cell [expr {[dict get $leakage $cell] + $value}]
      }
      set group 0
    }
  }
  close $channel
}

# Cells as the Vt check counts them: every standard cell with a signal pin. Leakage in uW.
proc mud_vt_summary {block leakage} {
  set summary [dict create R 0 L 0 SL 0 leakage 0.0 unknown 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      continue
    }
    dict incr summary $flavour
    if {[dict exists $leakage [$master getName]]} {
      dict set summary leakage [expr {[dict get $summary leakage] + 1e-6 * [dict get $leakage [$master getName]]}]
    } else {
      dict incr summary unknown
    }
  }
  return $summary
}

proc mud_worst_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
  }
  return $slacks
}

set before [mud_vt_summary $block $leakage]
set slacks_before [mud_worst_slacks]
mud_progress 960 [format "start: %d SLVT, %d LVT, %d RVT cells, %.2f uW at TT; %d slew and %d capacitance violations" \
  [dict get $before SL] [dict get $before L] [dict get $before R] [dict get $before leakage] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# MARGINS
# Every endpoint keeps 5 ps of setup and of hold slack, or what it had at the start if that was less. This session
# reads the same wires, SDC and corners as the ECO stage, and on run6 it gave sign-off's worst slacks exactly. The
# margin covers what can still move between sessions: with the mode SDCs read in one session with both corners,
# the port budgets' reference register moved and fast-corner hold read 1.6 ps lower. Hold gets the same margin,
# because flat timing at the SoC reads hold inside a block a few ps worse than the block alone.
set setup_margin 5.0
set hold_margin 5.0
proc mud_endpoint_slacks {delay margin} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}
set setup_floors [mud_endpoint_slacks max $setup_margin]
set hold_floors [mud_endpoint_slacks min $hold_margin]
mud_progress 961 [format "%d endpoints under the setup margin and %d under the hold margin at the start" \
  [dict size $setup_floors] [dict size $hold_floors]]

# ELECTRICAL VIOLATIONS AT THE START
proc mud_violators {check} {
  utl::redirectStringBegin
  report_check_types -$check -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_start [mud_violators max_slew]
set capacitance_start [mud_violators max_capacitance]

# SLOWER FLAVOURS
# SLVT goes to LVT and LVT to RVT: the same cell with the same footprint and pins.
proc mud_slower_name {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base flavour]} {
    return ${base}[expr {$flavour eq "SL" ? "L" : "R"}]
  }
  return ""
}

set lib_cells [dict create]
proc mud_lib_cell {name} {
  upvar #0 lib_cells lib_cells
  if {![dict exists $lib_cells $name]} {
    dict set lib_cells $name [lindex [get_lib_cells -quiet */$name] 0]
  }
  return [dict get $lib_cells $name]
}
proc mud_swap {cell master_name} {
  return [replace_cell $cell [mud_lib_cell $master_name]]
}

# CELLS THAT STAY
# The clock tree and clock gates (any cell on a clock net, registers aside), macros, physical-only cells and
# dont_touch cells keep their masters.
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !([$master isSequential] && [$iterm isInputSignal])} {
      set on_clock 1
    }
  }
  if {$on_clock || [string match ICG* [$master getName]] || [$inst isDoNotTouch] || [$master isBlock]} {
    dict set kept [$inst getName] 1
  }
}

# CELLS THAT CAN CHANGE
# name -> {cell pins inputs outputs drivers}. Pins are the signal pins off the clock (a register's D, SI, SE and
# QN). Inputs are where the arc starts (a register's clock pin) and drivers are the pins that drive the input nets,
# whose hold paths speed up when a swap lowers the load.
set cells [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set slower [mud_slower_name $master_name]
  if {[dict exists $kept $name] || $slower eq "" || [mud_lib_cell $slower] eq ""
      || ![dict exists $leakage $slower] || ![dict exists $leakage $master_name]} {
    continue
  }
  set sequential [[$inst getMaster] isSequential]
  set pins {}
  set inputs {}
  set outputs {}
  set drivers {}
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend inputs $pin
      continue
    }
    lappend pins $pin
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
      continue
    }
    if {!$sequential} {
      lappend inputs $pin
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
        if {$driver ni {"" NULL}} {
          lappend drivers $driver
        }
      }
    }
  }
  dict set cells $name [list $cell $pins $inputs $outputs $drivers]
}
mud_progress 962 "[dict size $cells] cells have a slower flavour"

proc mud_slack {pins delay} {
  set slack 1e30
  foreach pin $pins {
    set pin_slack [get_property $pin slack_$delay]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

# Latest output arrival less the latest input arrival at the slow corner: the cell's arc on its worst path, near
# enough. A register's arc starts at its clock pin.
proc mud_arc {inputs outputs} {
  set arrivals {}
  foreach pins [list $inputs $outputs] {
    set latest -1e30
    foreach pin $pins {
      foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    lappend arrivals $latest
  }
  lassign $arrivals input output
  return [expr {$input > -1e29 && $output > -1e29 ? max(0.0, $output - $input) : 0.0}]
}

# ADDED DELAY
# A swap from SLVT to LVT slowed the arc by a median of 22% and LVT to RVT by 33% at SS, on 1,500 cells of the
# final database that shared no net (90th percentiles 28% and 39%). The estimate takes 30% and 42%, which leaves a
# little for the slower edge at the fanout. It ranks the cells and screens them; the timer then judges each round.
set slowdown [dict create SL 0.30 L 0.42]

# OFFENDERS ON A FAILING PATH
# A path end under its floor blames the swapped cells on its path with the longest arcs, enough of them to cover
# the shortfall, and then the swapped cells beside the path: loads of its nets, whose lower input capacitance
# speeds up the path's drivers, and registers on its launch and capture clock nets, which move the clock edge.
# Names are read before any cell is changed, since a swap leaves OpenSTA's path objects stale.
proc mud_side_cells {net swapped} {
  set names {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $swapped $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

proc mud_offenders {delay margin floors swapped} {
  set offenders [dict create]
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set floor $margin
    if {[dict exists $floors [get_full_name $endpoint]]} {
      set floor [expr {min($margin, [dict get $floors [get_full_name $endpoint]])}]
    }
    set shortfall [expr {$floor - [get_property $path_end slack]}]
    if {$shortfall <= 0.01} {
      continue
    }
    incr failing
    set arcs {}
    set side {}
    set path_cells [dict create]
    set previous_cell ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port]} {
        set previous_cell ""
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set cell [[$iterm getInst] getName]
      dict set path_cells $cell [$iterm getInst]
      if {[dict exists $swapped $cell] && $cell eq $previous_cell} {
        lappend arcs [list $cell [expr {$arrival - $previous_arrival}]]
      }
      if {[$iterm isOutputSignal]} {
        lappend side {*}[mud_side_cells [$iterm getNet] $swapped]
      } else {
        # The timer takes a cell's output slew as the worst over all its inputs, so the drivers of the path
        # cell's other inputs can slow the path too.
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ne "CLOCK"} {
            foreach driver [[$other getNet] getITerms] {
              if {[$driver isOutputSignal] && [dict exists $swapped [[$driver getInst] getName]]} {
                lappend side [[$driver getInst] getName]
              }
            }
          }
        }
      }
      set previous_cell $cell
      set previous_arrival $arrival
    }
    foreach pin [list [get_property $path_end startpoint] $endpoint] {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          lappend side {*}[mud_side_cells $net $swapped]
        }
      }
    }
    set recovered 0.0
    if {$delay eq "max"} {
      foreach arc [lsort -real -decreasing -index 1 $arcs] {
        if {$recovered >= $shortfall} {
          break
        }
        dict set offenders [lindex $arc 0] 1
        set recovered [expr {$recovered + abs([lindex $arc 1]) / 3.0}]
      }
    }
    if {$recovered < $shortfall} {
      foreach name $side {
        dict set offenders $name 1
      }
    }
    # With nothing on the path or beside it left to blame, the slack can have moved through a second net: a
    # swapped load on a net of a cell that shares a net with the path changes that cell's slew. The swapped cells
    # two nets from the path go back then, rather than every swap of the pass.
    if {[llength $arcs] == 0 && [llength $side] == 0} {
      set neighbours [dict create]
      dict for {cell inst} $path_cells {
        foreach net [mud_signal_nets $inst] {
          foreach iterm [$net getITerms] {
            dict set neighbours [[$iterm getInst] getName] [$iterm getInst]
          }
        }
      }
      dict for {cell inst} $neighbours {
        foreach net [mud_signal_nets $inst] {
          foreach name [mud_side_cells $net $swapped] {
            dict set offenders $name 1
          }
        }
      }
    }
  }
  return [list $failing [dict keys $offenders]]
}

# The signal nets of a cell (supply and clock nets aside).
proc mud_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# A pin or port that is newly over its slew or capacitance limit names its net's driver. The reports are read only
# when a count has changed.
proc mud_electrical_offenders {slew_start capacitance_start swapped} {
  if {[sta::max_slew_violation_count] == [llength $slew_start]
      && [sta::max_capacitance_violation_count] == [llength $capacitance_start]} {
    return {0 {}}
  }
  set offenders {}
  set failing 0
  foreach {check start} [list max_slew $slew_start max_capacitance $capacitance_start] {
    foreach pin_name [mud_violators $check] {
      if {$pin_name in $start} {
        continue
      }
      incr failing
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
      }
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        if {[dict exists $swapped $cell]} {
          lappend offenders $cell
        }
      }
    }
  }
  return [list $failing [lsort -unique $offenders]]
}

proc mud_all_offenders {swapped} {
  upvar #0 setup_margin setup_margin hold_margin hold_margin setup_floors setup_floors hold_floors hold_floors \
    slew_start slew_start capacitance_start capacitance_start
  lassign [mud_offenders max $setup_margin $setup_floors $swapped] setup_failing setup_offenders
  lassign [mud_offenders min $hold_margin $hold_floors $swapped] hold_failing hold_offenders
  lassign [mud_electrical_offenders $slew_start $capacitance_start $swapped] electrical_failing electrical_offenders
  return [list $setup_failing $hold_failing $electrical_failing \
    [lsort -unique [concat $setup_offenders $hold_offenders $electrical_offenders]]]
}

proc mud_put_back {names} {
  upvar #0 swapped swapped frozen frozen
  foreach name $names {
    lassign [dict get $swapped $name] cell master_name
    mud_swap $cell $master_name
    dict unset swapped $name
    dict set frozen $name 1
  }
}

# SWAPS BY FLAVOUR STEP
# Each pass takes one step (SLVT to LVT, then LVT to RVT, cells from the first pass included). Every cell whose
# setup slack covers the margin and its own added delay is swapped at once, which is far too much on the deep
# paths, and then cells come back in rounds. A cell whose worst path is under the margin measures how much of the
# path's loss must be recovered (rho, the shortfall over the loss since the pass began). It goes back when its rank
# by leakage saved per ps added lies under rho, so that each failing path returns about that share of its added
# delay, taken from its least useful cells. The factor grows each round to end the rounds quickly. Path ends
# under their floor at either corner, and new slew or capacitance violations, then send back the cells that they
# blame until none is left.
set swaps [dict create]
foreach flavour {SL L} {
  set frozen [dict create]
  set tried [dict create]
  set screened 0
  dict for {name entry} $cells {
    lassign $entry cell pins inputs outputs drivers
    set master_name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_$flavour $master_name]} {
      continue
    }
    set added [expr {[dict get $slowdown $flavour] * [mud_arc $inputs $outputs]}]
    set setup [mud_slack $pins max]
    set hold [mud_slack [concat $pins $drivers] min]
    if {$setup < $setup_margin + $added || $hold < $hold_margin + 1.0} {
      incr screened
      continue
    }
    set saving [expr {[dict get $leakage $master_name] - [dict get $leakage [mud_slower_name $master_name]]}]
    dict set tried $name [list $cell $master_name $setup [expr {$saving / max($added, 0.5)}]]
  }

  # Rank by leakage saved per ps added, from 0 (least useful) to 1
  set order [lsort -real -increasing -index 1 [lmap {name entry} $tried {list $name [lindex $entry 3]}]]
  set rank [dict create]
  set index 0
  foreach item $order {
    dict set rank [lindex $item 0] [expr {double($index) / max(1, [llength $order])}]
    incr index
  }

  set swapped [dict create]
  dict for {name entry} $tried {
    lassign $entry cell master_name
    if {[mud_swap $cell [mud_slower_name $master_name]]} {
      dict set swapped $name [list $cell $master_name]
    }
  }
  mud_progress 963 [format "%s: %d cells swapped, %d screened out; setup %.2f ps, hold %.2f ps" $flavour \
    [dict size $swapped] $screened [worst_slack -max] [worst_slack -min]]

  for {set round 1} {$round <= 6} {incr round} {
    set back {}
    set failing 0
    dict for {name entry} $swapped {
      set slack [mud_slack [lindex [dict get $cells $name] 1] max]
      if {$slack >= $setup_margin} {
        continue
      }
      incr failing
      set start_slack [lindex [dict get $tried $name] 2]
      set rho [expr {($setup_margin - $slack) / max($start_slack - $slack, 0.5)}]
      if {[dict get $rank $name] < 1.25 * $round * $rho + 0.02 * $round} {
        lappend back $name
      }
    }
    if {$failing == 0} {
      break
    }
    mud_put_back $back
    mud_progress 964 [format "%s, round %d: %d cells under the margin, %d back; setup %.2f ps, hold %.2f ps" \
      $flavour $round $failing [llength $back] [worst_slack -max] [worst_slack -min]]
  }

  for {set round 1} {[dict size $swapped] > 0} {incr round} {
    lassign [mud_all_offenders $swapped] setup_failing hold_failing electrical_failing offenders
    if {$setup_failing + $hold_failing + $electrical_failing == 0} {
      break
    }
    if {[llength $offenders] == 0 || $round > 8} {
      utl::warn FLW 965 "$flavour: path ends or pins fail with no swapped cell to blame; every swap of the pass goes back"
      set offenders [dict keys $swapped]
    }
    mud_put_back $offenders
    mud_progress 964 [format "%s, path ends: %d setup, %d hold and %d slew or capacitance failing, %d back;\
 setup %.2f ps, hold %.2f ps" $flavour $setup_failing $hold_failing $electrical_failing [llength $offenders] \
      [worst_slack -max] [worst_slack -min]]
  }

  dict for {name entry} $swapped {
    if {![dict exists $swaps $name]} {
      dict set swaps $name [lindex $entry 1]
    }
  }
  mud_progress 966 [format "%s: %d of %d cells kept the slower flavour, %d came back" $flavour \
    [dict size $swapped] [dict size $tried] [dict size $frozen]]
}

# RESULT
set after [mud_vt_summary $block $leakage]
set slacks_after [mud_worst_slacks]
set lines {}
lappend lines [format "%-8s %8s %8s %8s %8s %12s" "" cells "SLVT %" "LVT %" "RVT %" "TT leak uW"]
foreach {label summary} [list before $before after $after] {
  set total [expr {[dict get $summary SL] + [dict get $summary L] + [dict get $summary R]}]
  lappend lines [format "%-8s %8d %8.1f %8.1f %8.1f %12.2f" $label $total \
    [expr {100.0 * [dict get $summary SL] / $total}] [expr {100.0 * [dict get $summary L] / $total}] \
    [expr {100.0 * [dict get $summary R] / $total}] [dict get $summary leakage]]
}
lappend lines ""
set header [format "%-8s" ""]
foreach corner $::env(CORNERS) {
  append header [format " %12s %12s" "setup $corner" "hold $corner"]
}
lappend lines $header
foreach {label slacks} [list before $slacks_before after $slacks_after] {
  set line [format "%-8s" $label]
  foreach slack $slacks {
    append line [format " %12.2f" $slack]
  }
  lappend lines $line
}
lappend lines ""
lappend lines [format "%d cells swapped, %d slew and %d capacitance violations, %d s" [dict size $swaps] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [expr {[clock seconds] - $began}]]
lappend lines "worst slacks in ps with the flow's SDC (func, scan_en and test_mode free); leakage of the standard cells"
if {[dict get $after unknown]} {
  lappend lines "[dict get $after unknown] cells have no leakage in the TT Liberty and count as 0"
}
set report [open $::env(REPORTS_DIR)/eco_leakage.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

set report [open $::env(REPORTS_DIR)/eco_leakage_swaps.txt w]
dict for {name master_name} $swaps {
  puts $report "$name $master_name [[[$block findInst $name] getMaster] getName]"
}
close $report

# DATABASE, NETLIST AND DEF FOR THE GDS
# The wires are the start's, so its SPEF and SDC are copied. Physical-only cells are left out of the netlist.
write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $start/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
file copy -force $start/6_final.spef $::env(RESULTS_DIR)/6_final.spef
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
