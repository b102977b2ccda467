# CLOCK FIGURES BY SINK KIND, AND HOLD BUFFERS BY PATH CLASS
# mud_clock_figures FILE writes, for each clock and loaded corner, the insertion delay (the mean of the early and
# late arrival of the active edge, as sign-off's port budgets measure it) of the registers, of the clock gates'
# clock pins and of the macros' clock pins, each kind apart, with the spread among the registers; the registers
# that no clock gate drives (free) and each gate's registers' mean against theirs; then the hold buffers
# (instances named holdN, as the repair names them, at the top or inside a module: the repair puts a buffer in
# its load's module, and the count up to 9346be7 took only the top's, missing 36 to 42% of them at the tree
# stage; the line 'hold buffers at the top' still gives that count) by the class of path that they sit on:
#   scan shift hop  the buffer leads to a scan flop's SI pin
#   input port      it is fed, through other buffers, from an input port or the port's buffer
#   output port     it leads to an output port
#   functional      any other path
# Needs the clocks propagated and parasitics in place. Used by the tree stage (flow/clock_report.tcl) and by
# flow/clock_figures_final.tcl on the final database; its helpers (clk arrivals, gate offsets, a gate's cells,
# the flavours) serve the tree's balance (flow/clock_balance.tcl) and the routed ECO (flow/eco.tcl).

if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

namespace eval mud_figures {}

proc mud_figures::stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set p1 [lindex $sorted [expr {int(0.01 * ($count - 1))}]]
  set p99 [lindex $sorted [expr {int(0.99 * ($count - 1))}]]
  return [format "count %d min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f spread %.1f" $count [lindex $sorted 0] \
    $p1 $mean $p99 [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# {{clock corner} {ps ...}} for the given sta pins' rising edge.
proc mud_figures::arrivals {pins} {
  set found {}
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend found [list $clock $corner] [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

proc mud_figures::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock gate above a register, through clock buffers and inverters, by name, or "".
proc mud_figures::gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

# clk's registers' arrivals at CORNER in ps: {free {ps ...} gates {gate {ps ...}} leaves {net {ps ...}}}, the
# gates by name, the leaves by the name of the net at the registers' clock pins.
proc mud_figures::clk_arrivals {corner} {
  set free {}
  set gates {}
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {[dict get $corners $corner] * 1e12}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [gate_of $inst]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gates $gate $time
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $time
  }
  return [dict create free $free gates $gates leaves $leaves]
}

# Each gate's registers' mean in ps from the free registers' mean, from clk_arrivals' figures.
proc mud_figures::gate_offsets {figures} {
  set free_mean [mean [dict get $figures free]]
  set offsets {}
  dict for {name times} [dict get $figures gates] {
    dict set offsets $name [expr {[mean $times] - $free_mean}]
  }
  return $offsets
}

# A cell's faster (R to L, L to SL) or slower (SL to L, L to R) flavour, of the same size and pins, or "".
proc mud_figures::flavour_master {master_name direction} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}[lindex $flavours $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# A clock gate (an odb instance) and the buffers of its subtree, by name.
proc mud_figures::gate_cells {gate} {
  set cells [list [$gate getName]]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_buffer $inst]} {
          lappend cells [$inst getName]
          # The tree builder's dummy loads drive nothing.
          if {[output_net $inst] ne "NULL"} {
            lappend next [output_net $inst]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc mud_figures::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc mud_figures::output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc mud_figures::input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# The class of the path through a hold buffer.
proc mud_figures::hold_class {inst} {
  # Back through buffers to the source.
  set net [input_net $inst]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return "input port"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    if {[string match input* [$driver getName]]} {
      return "input port"
    }
    set net [input_net $driver]
  }
  # Forward through buffers to the loads.
  set nets [list [output_net $inst]]
  set kinds {}
  for {set step 0} {$step < 100 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict set kinds "output port" 1
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set load [$term getInst]
        if {[is_buffer $load]} {
          lappend next [output_net $load]
        } elseif {[[$term getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} {
          dict set kinds "scan shift hop" 1
        } else {
          dict set kinds functional 1
        }
      }
    }
    set nets $next
  }
  foreach kind {"output port" "scan shift hop" functional} {
    if {[dict exists $kinds $kind]} {
      return $kind
    }
  }
  return functional
}

proc mud_clock_figures {file} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set lines {}
  # Registers, as sign-off measures them (clock gates and macros left out).
  set registers {}
  set free {}
  set gated {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set gate [mud_figures::gate_of [sta::sta_to_db_inst [$pin instance]]]
      dict for {corner time} $corners {
        dict lappend registers [list $clock $corner] [expr {$time * 1e12}]
        if {$gate eq ""} {
          dict lappend free [list $clock $corner] [expr {$time * 1e12}]
        } else {
          dict lappend gated [list $clock $corner] $gate [expr {$time * 1e12}]
        }
      }
    }
  }
  set gate_pins {}
  set macro_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      lappend gate_pins [sta::find_pin "[$inst getName]/CLK"]
    } elseif {[$master isBlock]} {
      foreach term [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
          lappend macro_pins [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
        }
      }
    }
  }
  foreach {kind found} [list registers $registers "clock gates" [mud_figures::arrivals $gate_pins] \
                          macros [mud_figures::arrivals $macro_pins]] {
    foreach key [lsort [dict keys $found]] {
      lassign $key clock corner
      lappend lines [format "clock %s %s %s: %s ps" $clock $corner [string map {" " _} $kind] \
        [mud_figures::stats [dict get $found $key]]]
    }
  }
  # Free registers (no clock gate above them) and, for each clock gate, the mean of its registers against the
  # free registers' mean: the worst gate, and how many gates lie more than 15 ps from it.
  foreach key [lsort [dict keys $free]] {
    lassign $key clock corner
    lappend lines [format "clock %s %s free_registers: %s ps" $clock $corner [mud_figures::stats [dict get $free $key]]]
  }
  foreach key [lsort [dict keys $gated]] {
    lassign $key clock corner
    set free_mean [mud_figures::mean [dict get $free $key]]
    set sums {}
    foreach {gate time} [dict get $gated $key] {
      dict lappend sums $gate $time
    }
    set worst_gate ""
    set worst 0.0
    set over 0
    set offsets {}
    dict for {gate times} $sums {
      set offset [expr {[mud_figures::mean $times] - $free_mean}]
      lappend offsets $offset
      if {abs($offset) > 15.0} {
        incr over
      }
      if {$worst_gate eq "" || abs($offset) > abs($worst)} {
        set worst $offset
        set worst_gate $gate
      }
    }
    lappend lines [format "clock %s %s gate_means_from_free_mean: gates %d min %+.1f max %+.1f worst %+.1f (%s), %d over 15 ps" \
      $clock $corner [dict size $sums] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst \
      $worst_gate $over]
  }
  # Hold buffers by class.
  set classes {}
  set instances 0
  set top_level 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [[$inst getMaster] getName]]
        || [string match DECAP* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    incr instances
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [mud_figures::is_buffer $inst]} {
      if {[string match hold* [$inst getName]]} {
        incr top_level
      }
      dict incr classes [mud_figures::hold_class $inst]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $classes]]
  lappend lines [format "hold buffers: %d of %d cells (%.1f%%, fill, tap and decap aside)" $total $instances \
    [expr {100.0 * $total / max(1, $instances)}]]
  lappend lines [format "hold buffers at the top: %d" $top_level]
  foreach kind {"scan shift hop" functional "input port" "output port"} {
    set count [expr {[dict exists $classes $kind] ? [dict get $classes $kind] : 0}]
    lappend lines [format "hold buffers %s: %d" [string map {" " _} $kind] $count]
  }
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
