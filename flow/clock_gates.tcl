# CLOCK GATES ON PORT PATHS
# Sign-off holds the registers on port paths near their clock's mean arrival (ASAP7: 5% of the period or 30 ps),
# and the port budgets count from that mean. The tree builder balances a gated branch against the free ones only
# coarsely: it drives an ICGx1 gate's subtree slowly and may put its own delay buffers ahead of the gate. Where a
# gate's port registers arrive late on average, the gate is first sized up, then takes its clock from the net
# ahead of each buffer that feeds it, one buffer at a time, while that brings its registers nearer the mean.
# Leaves with late port registers on free branches are fed from one buffer higher up. Leaves whose port
# registers arrive early get delay buffers ahead of their sinks, and early port registers on a branch move down
# it. Sourced after the tree is built and before timing repair, with the clocks propagated.

namespace eval mud_gates {
  variable late_ps 15.0
  variable late_register_ps 35.0
  variable early_leaf_ps 35.0
  variable delay_cell BUFx12_ASAP7_75t_L
  variable gate_cell ICGx4_ASAP7_75t_L
  variable inputs_left_out {clk axil_clk rst_n axil_rst_n scan_en test_mode}
}

# The instance that drives the net, or "".
proc mud_gates::driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The net on the instance's output, or "NULL".
proc mud_gates::output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# The net on the instance's connected input, or "NULL" (for buffers, inverters and the like).
proc mud_gates::input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# The clock gate (an instance that is not a buffer or an inverter) that drives a register's clock through buffers.
proc mud_gates::gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

# Registers that start or end a path from an input port or to an output port.
proc mud_gates::port_registers {} {
  variable inputs_left_out
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $inputs_left_out} {
      lappend inputs $port
    }
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $start]] 1
  }
  return $found
}

# Mean offset in ps of the pins' arrivals from the clock's mean, at each corner: {corner offset ...}.
proc mud_gates::offset {clock pins means} {
  # The arrivals are searched again after each change, as clock_arrival::latencies does.
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrival $clock] {
      dict lappend sums $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc mud_gates::worst {offsets} {
  set worst 0.0
  dict for {corner value} $offsets {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

# The offset in ps from the clock's mean, at any corner, of the pin that lies furthest from it.
proc mud_gates::pin_extreme {clock pins means} {
  sta::worst_slack_cmd max
  set extreme 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrival $clock] {
      set value [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($value) > abs($extreme)} {
        set extreme $value
      }
    }
  }
  return $extreme
}

# The mean place of a net's sinks, in um.
proc mud_gates::sink_center {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

# The register clock pins among pins whose clock passes through the net: up from each pin's own net through
# buffers, inverters and clock gates.
proc mud_gates::pins_under {net pins} {
  set found {}
  foreach pin $pins {
    set current [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    while {$current ne "NULL"} {
      if {$current eq $net} {
        lappend found $pin
        break
      }
      set upper [driver $current]
      if {$upper eq "" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$upper getMaster] getName]]} {
        break
      }
      if {[regexp {^ICG} [[$upper getMaster] getName]]} {
        set current [[$upper findITerm CLK] getNet]
      } else {
        set current [input_net $upper]
      }
    }
  }
  return $found
}

# The buffer that drives the net of the gate's clock pin, or "".
proc mud_gates::feeding_buffer {gate} {
  set driver [driver [[$gate findITerm CLK] getNet]]
  if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return $driver
  }
  return ""
}

proc mud_gates::balance {} {
  variable late_ps
  variable gate_cell
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set ports [port_registers]
  set groups {}
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend sums $corner $time
      }
      set name [get_full_name [$pin instance]]
      if {![dict exists $ports $name]} {
        continue
      }
      set gate [gate_of [sta::sta_to_db_inst [$pin instance]]]
      if {$gate ne ""} {
        dict lappend groups [list $clock [$gate getName]] $pin
      }
    }
    dict set means $clock [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  }
  set changed 0
  dict for {key pins} $groups {
    lassign $key clock gate_name
    set gate [$block findInst $gate_name]
    set offsets [offset $clock $pins [dict get $means $clock]]
    set before [worst $offsets]
    if {$before < -$late_ps} {
      utl::warn FLW 931 [format "gate %s: %d port registers arrive %.1f ps before the mean of %s (left)" \
        $gate_name [llength $pins] $before $clock]
      continue
    }
    if {$before <= $late_ps} {
      continue
    }
    set steps {}
    set current $before
    # Size the gate up.
    set old_master [[$gate getMaster] getName]
    if {$old_master ne $gate_cell} {
      $gate swapMaster [[ord::get_db] findMaster $gate_cell]
      estimate_parasitics -placement
      set next [worst [offset $clock $pins [dict get $means $clock]]]
      if {abs($next) < abs($current)} {
        lappend steps "$old_master -> $gate_cell"
        set current $next
      } else {
        $gate swapMaster [[ord::get_db] findMaster $old_master]
      }
    }
    # Take the clock from ahead of each feeding buffer while that helps.
    while {$current > $late_ps} {
      set buffer [feeding_buffer $gate]
      if {$buffer eq ""} {
        break
      }
      set clock_pin [$gate findITerm CLK]
      set old_net [$clock_pin getNet]
      set new_net [input_net $buffer]
      if {$new_net eq "NULL"} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $new_net
      estimate_parasitics -placement
      set next [worst [offset $clock $pins [dict get $means $clock]]]
      if {abs($next) >= abs($current)} {
        $clock_pin disconnect
        $clock_pin connect $old_net
        estimate_parasitics -placement
        break
      }
      lappend steps "ahead of [$buffer getName]"
      set current $next
    }
    if {[llength $steps]} {
      incr changed
    }
    utl::info FLW 930 [format "gate %s (%s, %d port registers): %.1f -> %.1f ps from the mean%s" $gate_name $clock \
      [llength $pins] $before $current [expr {[llength $steps] ? ": [join $steps {, }]" : ", unchanged"}]]
  }
  # Leaves with late port registers on free branches take their clock from one buffer higher up: the leaf's
  # buffer is fed from the net ahead of the buffer that feeds it, one buffer delay earlier, and kept there if that
  # brings the leaf's port registers nearer the mean. Moving the late registers themselves to the net ahead of
  # their leaf buffer, as this did before, hung 35 registers on one branch net in run5 and slowed its edge to
  # 219 ps at FF, which made an SRAM's clock buffer on that net the latest sink of the clock.
  variable late_register_ps
  estimate_parasitics -placement
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set mean_slow [dict get $means $clock slow]
    set leaf_ports {}
    set late_leaves {}
    set port_pins {}
    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $ports $name]} {
        continue
      }
      lappend port_pins $pin
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[gate_of $inst] ne ""} {
        # Behind a gate, the nets ahead of the leaf belong to the gate's small subtree; the gate was balanced above.
        continue
      }
      set leaf_name [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaf_ports $leaf_name $pin
      if {([dict get $corners slow] - $mean_slow) * 1e12 > $late_register_ps} {
        dict set late_leaves $leaf_name 1
      }
    }
    foreach leaf_name [dict keys $late_leaves] {
      set leaf [$block findNet $leaf_name]
      set leaf_pins [dict get $leaf_ports $leaf_name]
      set buffer [driver $leaf]
      set feed_buffer ""
      if {$buffer ne "" && [regexp {^BUF} [[$buffer getMaster] getName]] && [input_net $buffer] ne "NULL"} {
        set feed_buffer [driver [input_net $buffer]]
      }
      if {$feed_buffer eq "" || ![regexp {^BUF} [[$feed_buffer getMaster] getName]]
          || [input_net $feed_buffer] eq "NULL"} {
        utl::warn FLW 929 [format "leaf %s: %d port registers, some over %.0f ps late, and no buffer above its own to take its clock from" \
          $leaf_name [llength $leaf_pins] $late_register_ps]
        continue
      }
      # The step loads the net ahead of the feeding buffer, which makes every leaf under that net later: it is
      # judged on all port registers under that net, the moved leaf's among them (run6 judged the moved leaf
      # alone, and a leaf beside it ended 54.9 ps late at sign-off).
      set upper [input_net $feed_buffer]
      set judged [pins_under $upper $port_pins]
      set before [pin_extreme $clock $judged [dict get $means $clock]]
      set leaf_before [pin_extreme $clock $leaf_pins [dict get $means $clock]]
      set old_net [input_net $buffer]
      # A macro's own clock buffer beside this leaf's buffer (flow/cts_repair.tcl) moves up with it.
      set inputs [list [$buffer findITerm A]]
      foreach term [$old_net getITerms] {
        set sink [$term getInst]
        if {[$term isInputSignal] && [string match clkbuf_macro_* [$sink getName]]
            && [$sink getLocation] eq [$buffer getLocation]} {
          lappend inputs $term
        }
      }
      foreach input $inputs {
        $input disconnect
        $input connect [input_net $feed_buffer]
      }
      estimate_parasitics -placement
      set after [pin_extreme $clock $judged [dict get $means $clock]]
      set leaf_after [pin_extreme $clock $leaf_pins [dict get $means $clock]]
      if {abs($after) >= abs($before)} {
        foreach input $inputs {
          $input disconnect
          $input connect $old_net
        }
        estimate_parasitics -placement
        utl::info FLW 934 [format "leaf %s: %d port registers, at worst %.1f ps from the mean (%d under %s: %.1f); ahead of %s %.1f (%.1f), so left" \
          $leaf_name [llength $leaf_pins] $leaf_before [llength $judged] [$upper getName] $before \
          [$feed_buffer getName] $leaf_after $after]
        continue
      }
      incr changed
      utl::info FLW 934 [format "leaf %s: %d port registers, at worst %.1f -> %.1f ps from the mean (%d under %s: %.1f -> %.1f), its buffer %s%s now fed ahead of %s" \
        $leaf_name [llength $leaf_pins] $leaf_before $leaf_after [llength $judged] [$upper getName] $before $after \
        [$buffer getName] \
        [expr {[llength $inputs] > 1 ? " and [expr {[llength $inputs] - 1}] macro clock buffer(s)" : ""}] [$feed_buffer getName]]
    }
  }

  # Leaves whose port registers arrive early on average get buffers of the tree's cell ahead of all their sinks,
  # as many as bring them nearest the mean, by the delay that the first such buffer is measured to add.
  variable early_leaf_ps
  variable delay_cell
  estimate_parasitics -placement
  set stage_ps 0.0
  set inserted 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set mean_slow [dict get $means $clock slow]
    set leaves {}
    set leaf_pins {}
    dict for {pin corners} $pins {
      if {![dict exists $ports [get_full_name [$pin instance]]]} {
        continue
      }
      set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
      dict lappend leaves [$net getName] [expr {([dict get $corners slow] - $mean_slow) * 1e12}]
      dict lappend leaf_pins [$net getName] $pin
    }
    dict for {leaf_name offsets} $leaves {
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$offset >= -$early_leaf_ps} {
        continue
      }
      set leaf [$block findNet $leaf_name]
      # A buffer or gate that drives a net among the sinks makes this a branch, not a leaf: a delay there would
      # move all below it. The builder's dummy loads drive nothing.
      set branch 0
      foreach term [$leaf getITerms] {
        if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$term getInst] getMaster] getName]]
            && [output_net [$term getInst]] ne "NULL"} {
          set branch 1
        }
      }
      if {$branch} {
        # Registers on a branch move down it instead, to the output of its nearest buffer, while early.
        foreach pin [dict get $leaf_pins $leaf_name] {
          set inst [sta::sta_to_db_inst [$pin instance]]
          set early [dict get [offset $clock [list $pin] [dict get $means $clock]] slow]
          set moves {}
          while {$early < -$early_leaf_ps && [llength $moves] < 3} {
            set iterm [$inst findITerm CLK]
            lassign [$inst getLocation] x y
            set best ""
            set best_distance 0
            foreach term [[$iterm getNet] getITerms] {
              set sink [$term getInst]
              if {![$term isInputSignal] || ![regexp {^BUF} [[$sink getMaster] getName]]
                  || [output_net $sink] eq "NULL"} {
                continue
              }
              lassign [$sink getLocation] bx by
              set distance [expr {abs($bx - $x) + abs($by - $y)}]
              if {$best eq "" || $distance < $best_distance} {
                set best [output_net $sink]
                set best_distance $distance
              }
            }
            if {$best eq ""} {
              break
            }
            $iterm disconnect
            $iterm connect $best
            lappend moves [$best getName]
            estimate_parasitics -placement
            set early [dict get [offset $clock [list $pin] [dict get $means $clock]] slow]
          }
          incr changed [expr {[llength $moves] > 0}]
          utl::info FLW 935 [format "port register %s on branch %s: %.1f ps from the mean after %d moves down%s" \
            [$inst getName] $leaf_name $early [llength $moves] [expr {[llength $moves] ? " to [lindex $moves end]" : ""}]]
        }
        continue
      }
      set count 1
      if {$stage_ps > 0} {
        set count [expr {max(1, round(-$offset / $stage_ps))}]
      }
      for {set stage 0} {$stage < $count} {incr stage} {
        set name mud_leaf_delay_[incr inserted]
        insert_buffer -net $leaf_name -buffer_cell $delay_cell -buffer_name $name -net_name ${name}_net \
          -location [sink_center $leaf]
        # insert_buffer leaves the sinks on the leaf net and drives it from the new buffer, whose name it may
        # extend; the net between the old driver and the buffer is a clock net too.
        set driver [driver $leaf]
        if {$driver eq "" || ![string match "*${name}*" [$driver getName]]} {
          utl::error FLW 939 "leaf delay buffer $name does not drive $leaf_name"
        }
        [input_net $driver] setSigType CLOCK
      }
      if {$stage_ps == 0} {
        estimate_parasitics -placement
        set now [dict get [offset $clock [dict get $leaf_pins $leaf_name] [dict get $means $clock]] slow]
        set stage_ps [expr {$now - $offset}]
        if {$stage_ps < 5.0} {
          utl::error FLW 937 [format "a leaf buffer adds only %.1f ps" $stage_ps]
        }
      }
      incr changed
      utl::info FLW 936 [format "leaf %s: %d port registers %.1f ps early, %d buffers ahead of its sinks" \
        $leaf_name [llength $offsets] $offset $count]
    }
  }
  if {$inserted} {
    utl::info FLW 938 [format "%d leaf delay buffers, %.1f ps each at the slow corner" $inserted $stage_ps]
  }

  # Buffers left without a load are removed.
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      utl::info FLW 932 "clock buffer [$inst getName] has no load left and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  return $changed
}
