# GATED BRANCHES BALANCED AGAINST THE FREE REGISTERS
# The builder clocks the gates from a tree of its own and balances each gate's subtree against the free
# registers from its own coarse estimate (-44.6 to +56.3 ps at SS on rel5's placement), so every gate is brought
# to the free registers' mean on the built tree, as static timing measures it: a buffer that drives a star of
# long wires is split first, a late gate moves up the gates' tree, the free tree's root is delayed to the latest
# gate left, a gate still off takes another flavour on its whole subtree, an early gate gets delay buffers and an
# early leaf a buffer of the tree's cell; a gate left outside gate_ps after that is trimmed by its own Vt flavour,
# which keeps its footprint. Sourced in flow/cts_repair.tcl with the clocks propagated, before timing repair;
# mud_figures::gate_of, gate_offsets, gate_cells and the flavours come from flow/clock_figures.tcl, mud_kmeans
# from flow/cts.tcl.
if {[info commands ::mud_figures::gate_of] eq ""} {
  source flow/clock_figures.tcl
}

namespace eval mud_balance {
  # A gate is left once its registers' mean is within this many ps of the free registers' mean.
  variable gate_ps 5.0
  # A leaf is delayed once its registers arrive this many ps before the free registers' mean.
  variable leaf_ps 20.0
  # A buffer of the registers' tree is split once its farthest load's input arrives this many ps after its output.
  variable split_ps 12.0
  variable rounds 6
  # Ahead of a clock gate a small buffer serves: it drives one clock pin.
  variable gate_delay_cell BUFx2_ASAP7_75t_L
  # Ahead of a leaf's sinks, the tree's own cell, which keeps the leaf's edge.
  variable leaf_delay_cell BUFx12_ASAP7_75t_L
  # The gate's own cell in the faster and the slower flavour, for the last trim.
  variable gate_fast_cell ICGx4_ASAP7_75t_SL
  variable gate_slow_cell ICGx4_ASAP7_75t_R
  variable inserted 0
  variable gate_stage_ps 0.0
  variable feeds {}
}

proc mud_balance::driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc mud_balance::input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc mud_balance::output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc mud_balance::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc mud_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals of clk's registers at SS in ps on the placement's wires (mud_figures::clk_arrivals).
proc mud_balance::measure {} {
  estimate_parasitics -placement
  return [::mud_figures::clk_arrivals slow]
}

# A chain of COUNT buffers of CELL ahead of the given clock pins, at their centre: a leaf's buffer at its first
# sink drove the far sinks of an ingest slot at 64 ps of slew at TT in rel3 (at most 60).
proc mud_balance::delay {iterms count cell} {
  variable inserted
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set name mud_clock_delay_[incr inserted]
    set pins {}
    foreach iterm $iterms {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    [[lindex $iterms 0] getNet] setSigType CLOCK
    set buffer [driver [[lindex $iterms 0] getNet]]
    [input_net $buffer] setSigType CLOCK
  }
}

# The input pin, on the clock port's net, of the buffer at the root of the free registers' tree.
proc mud_balance::free_root {clock} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]
        || [$inst findITerm CLK] eq "NULL" || [::mud_figures::gate_of $inst] ne ""} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    while {1} {
      set up [driver $net]
      if {$up eq "" || ![is_buffer $up]} {
        break
      }
      if {[input_net $up] eq $port_net} {
        return [$up findITerm A]
      }
      set net [input_net $up]
    }
  }
  utl::error FLW 979 "no buffer of $clock's free tree on the port's net"
}

# Whether free registers or macros lie below a clock net, through buffers (gates stop the walk); memo per round.
proc mud_balance::feeds_registers {net} {
  variable feeds
  set name [$net getName]
  if {[dict exists $feeds $name]} {
    return [dict get $feeds $name]
  }
  set found 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[is_buffer $inst]} {
      set out [output_net $inst]
      set found [expr {$out ne "NULL" && [feeds_registers $out]}]
    } else {
      set found [expr {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]}]
    }
    if {$found} {
      break
    }
  }
  dict set feeds $name $found
  return $found
}

# The arrival in ps of the rising clock at SS at an instance's pin.
proc mud_balance::arrival {inst pin} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0] rise]
  return [expr {[dict get $found clk slow] * 1e12}]
}

# A clock buffer whose loads are all clock buffers (or the builder's dummy loads), on the registers' tree or
# inside a gate's subtree, and whose farthest load's input arrives split_ps or more after the buffer's output,
# drives a star of long wires that slows the edge at every load. On rel7's placement the builder's
# clkbuf_5_10__f_clk_regs drove eight leaf buffers among the ingest's input registers and two macro buffers 40 um
# west of it: 27.5 ps of wire, and those leaves' registers came 25 to 29 ps after the free registers' mean. Such a
# buffer gets a clone of its own cell on its input net, half way to the farther of two groups of its loads
# (k-means, mud_kmeans of flow/cts.tcl), and that group moves to the clone. Nets with only gates below them are
# left to the gates' balance. Returns the buffers cloned.
proc mud_balance::split {} {
  variable split_ps
  variable feeds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  measure
  set feeds {}
  set far_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffer [driver $net]
    if {$buffer eq "" || ![is_buffer $buffer] || ![feeds_registers $net]} {
      continue
    }
    set loads_buffers 1
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![regexp {^(BUF|HB|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
        set loads_buffers 0
      }
    }
    if {!$loads_buffers} {
      continue
    }
    # axil_clk's nets have no clk arrival.
    if {[catch {arrival $buffer Y} out]} {
      continue
    }
    set far 0.0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![catch {arrival [$term getInst] [[$term getMTerm] getName]} time]} {
        set far [expr {max($far, $time - $out)}]
      }
    }
    if {$far >= $split_ps} {
      lappend far_nets [list $net $buffer $far]
    }
  }
  set count 0
  foreach entry $far_nets {
    lassign $entry net buffer far
    set loads {}
    set points {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set box [$term getBBox]
        lappend loads $term
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    lassign [::mud_kmeans $points 2] groups centres
    set box [[$buffer findITerm Y] getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set by [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances {}
    foreach centre $centres {
      lappend distances [expr {abs([lindex $centre 0] - $bx) + abs([lindex $centre 1] - $by)}]
    }
    set far_group [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set members [lindex $groups $far_group]
    if {![llength $members] || [llength $members] == [llength $loads]} {
      continue
    }
    lassign [lindex $centres $far_group] fx fy
    set master [$buffer getMaster]
    set clone [odb::dbInst_create $block $master "[$buffer getName]_far"]
    set clone_net [odb::dbNet_create $block "[$net getName]_far"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [input_net $buffer]
    [$clone findITerm Y] connect $clone_net
    foreach m $members {
      set term [lindex $loads $m]
      $term disconnect
      $term connect $clone_net
    }
    $clone setLocation [expr {round(($bx + $fx) / 2.0 * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round(($by + $fy) / 2.0 * $dbu - [$master getHeight] / 2.0)}]
    $clone setPlacementStatus PLACED
    incr count
    utl::info FLW 986 [format "%s: farthest load %.1f ps after its output; %d of %d loads moved to a clone half way to\
 them" [$buffer getName] $far [llength $members] [llength $loads]]
  }
  set feeds {}
  if {$count} {
    set figures [measure]
    utl::info FLW 987 [format "%d clock buffers split; free registers %s" $count \
      [::mud_figures::stats [dict get $figures free]]]
  }
  return $count
}

# A gate late by more than gate_ps moves its clock pin up the gates' own tree, to the input net of the buffer
# that drives it, where that comes nearer the free registers' mean; a round at a time, each step one buffer's
# delay as measured. The builder clocks the gates from that tree, whose branches it balances against the
# registers coarsely (-44.6 to +56.3 ps at SS on rel5's placement): delaying the free tree to the latest gate
# then took 525 delay buffers ahead of the gates, 0.88 of rel5's 8.05 mW of clock power at TT. Nets with free
# registers or macros below stay as they are, so the registers' tree keeps its balance (trials on rel5's
# placement that tapped gates on it, or across the gates' tree, left them -48 to +38 ps from the free mean);
# buffers left without a load go. Returns the gates moved.
proc mud_balance::hop {} {
  variable gate_ps
  variable rounds
  variable feeds
  set block [ord::get_db_block]
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set feeds {}
    set moves {}
    dict for {name offset} [::mud_figures::gate_offsets [measure]] {
      if {$offset <= $gate_ps} {
        continue
      }
      set gate [$block findInst $name]
      set pin [$gate findITerm CLK]
      set feed [driver [$pin getNet]]
      if {$feed eq "" || ![is_buffer $feed] || [feeds_registers [$pin getNet]]} {
        continue
      }
      set up [input_net $feed]
      if {$up eq "NULL" || [feeds_registers $up]} {
        continue
      }
      set step [expr {[arrival $gate CLK] - [arrival $feed A]}]
      if {abs($offset - $step) < $offset} {
        lappend moves [list $pin $up]
      }
    }
    if {![llength $moves]} {
      break
    }
    foreach move $moves {
      lassign $move pin up
      $pin disconnect
      $pin connect $up
    }
    incr moved [llength $moves]
    set swept 0
    while {[set removed [sweep]] > 0} {
      incr swept $removed
    }
    set values [dict values [::mud_figures::gate_offsets [measure]]]
    utl::info FLW 988 [format "hop round %d: %d late gates moved up the gates' tree, %d buffers left without load\
 removed; gates %+.1f to %+.1f ps from the free mean" $round [llength $moves] $swept [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  return $moved
}

# A gate still over gate_ps from the free registers' mean takes the faster (late) or slower (early) flavour on
# itself and on every buffer of its subtree, as the routed ECO's trim does: the step is a share of the gate's
# whole delay down to its registers (66 to 133 ps at SS on rel5's placement), no cell is added, and the subtree
# toggles only with its gate, where a delay buffer ahead of the gate toggles on every cycle. Kept where it comes
# nearer the mean. Returns the gates changed.
proc mud_balance::subtree_flavour {} {
  variable gate_ps
  set block [ord::get_db_block]
  set before [::mud_figures::gate_offsets [measure]]
  set swapped {}
  dict for {name offset} $before {
    if {abs($offset) <= $gate_ps} {
      continue
    }
    set cells {}
    foreach cell_name [::mud_figures::gate_cells [$block findInst $name]] {
      set inst [$block findInst $cell_name]
      set master [[$inst getMaster] getName]
      set other [expr {$offset > 0 ? [::mud_figures::flavour_master $master faster] : [::mud_figures::flavour_master $master slower]}]
      if {$other ne ""} {
        lappend cells [list $inst $master]
        $inst swapMaster $other
      }
    }
    if {[llength $cells]} {
      dict set swapped $name $cells
    }
  }
  if {![dict size $swapped]} {
    return 0
  }
  set after [::mud_figures::gate_offsets [measure]]
  set kept 0
  dict for {name cells} $swapped {
    if {abs([dict get $after $name]) < abs([dict get $before $name])} {
      incr kept
      continue
    }
    foreach cell $cells {
      lassign $cell inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  set values [dict values [::mud_figures::gate_offsets [measure]]]
  utl::info FLW 990 [format "%d of %d gates took another flavour on their subtrees; gates %+.1f to %+.1f ps from the\
 free mean" $kept [dict size $swapped] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $kept
}

# A gate over the target that has delay buffers of this step ahead of it drops the last of them.
proc mud_balance::drop_delay {gate} {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set feed [driver $net]
  # insert_buffer puts the buffer in its load's module and extends its name.
  if {$feed eq "" || ![string match *mud_clock_delay_* [$feed getName]] || [input_net $feed] eq "NULL"} {
    return 0
  }
  $pin disconnect
  $pin connect [input_net $feed]
  return 1
}

# Clock buffers left without a load are removed.
proc mud_balance::sweep {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# The delay that one more buffer adds, measured: the mean change of the delayed groups' offsets per buffer.
proc mud_balance::stage_delay {before after counts} {
  set gains {}
  dict for {name count} $counts {
    if {$count > 0 && [dict exists $after $name]} {
      lappend gains [expr {([dict get $after $name] - [dict get $before $name]) / $count}]
    }
  }
  return [expr {[llength $gains] ? [mean $gains] : 0.0}]
}

# Brings every gate's registers within gate_ps of the free registers' mean: on the first call the free tree's
# root is delayed to the latest gate and the gates' subtrees take their flavour, then each gate that is still
# early gets delay buffers, and one over gets one of its own buffers taken away. Returns the changes.
proc mud_balance::gates {label {first 0}} {
  variable gate_ps
  variable rounds
  variable gate_delay_cell
  variable leaf_delay_cell
  variable gate_stage_ps
  set block [ord::get_db_block]
  set changes 0
  set figures [measure]
  set offsets [::mud_figures::gate_offsets $figures]
  set latest [tcl::mathfunc::max 0.0 {*}[dict values $offsets]]
  utl::info FLW 972 [format "%s: free mean %.1f ps, gates %+.1f to %+.1f ps from it" $label \
    [mean [dict get $figures free]] [tcl::mathfunc::min {*}[dict values $offsets]] $latest]
  # On the first call the free tree's root takes buffers of the tree's cell up to the latest gate, the first of
  # which gives their delay. Later a late gate gives back one of its own buffers instead.
  set count 0
  set root_ps 0.0
  if {$first && $latest > 11.0} {
    delay [list [free_root clk]] 1 $leaf_delay_cell
    set after [measure]
    set root_ps [expr {[mean [dict get $after free]] - [mean [dict get $figures free]]}]
    if {$root_ps < 3.0} {
      utl::error FLW 974 [format "a root buffer adds only %.1f ps to the free registers" $root_ps]
    }
    set count 1
    set figures $after
  }
  if {$root_ps > 0} {
    set more [expr {int(round($latest / $root_ps)) - $count}]
    if {$more > 0} {
      delay [list [free_root clk]] $more $leaf_delay_cell
      incr count $more
    }
  }
  if {$count} {
    utl::info FLW 973 [format "%d buffers of %.1f ps ahead of the free tree's root" $count $root_ps]
    incr changes
    set figures [measure]
  }
  if {$first} {
    incr changes [subtree_flavour]
    set figures [measure]
  }
  set offsets [::mud_figures::gate_offsets $figures]
  # A gate is never moved back the way an earlier round moved it: where a buffer steps by more than twice the
  # distance to the mean the two would take turns (a trial on rel5's placement did, for six rounds).
  set last {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set counts {}
    set late {}
    set step [expr {$gate_stage_ps > 0 ? $gate_stage_ps : 19.0}]
    dict for {name offset} $offsets {
      set previous [expr {[dict exists $last $name] ? [dict get $last $name] : 0}]
      if {$offset < -$gate_ps} {
        set count [expr {int(round(-$offset / $step))}]
        if {$count == 0 || $previous < 0} {
          continue
        }
        delay [list [[$block findInst $name] findITerm CLK]] $count $gate_delay_cell
        dict set counts $name $count
      } elseif {$offset > $gate_ps && $offset > $step / 2 && $previous <= 0} {
        lappend late $name
      }
    }
    # Pins move by odb after the buffers are in: insert_buffer refuses to run between an odb edit and the next
    # parasitics estimate (EST-0104).
    foreach name $late {
      if {[drop_delay [$block findInst $name]]} {
        dict set counts $name -1
      }
    }
    sweep
    dict for {name count} $counts {
      dict set last $name $count
    }
    incr changes [dict size $counts]
    set figures [measure]
    set after [::mud_figures::gate_offsets $figures]
    if {$gate_stage_ps == 0 && [llength [lmap count [dict values $counts] {expr {$count > 0 ? 1 : [continue]}}]]} {
      set gate_stage_ps [stage_delay $offsets $after $counts]
      utl::info FLW 975 [format "a %s ahead of a gate adds %.1f ps at SS" $gate_delay_cell $gate_stage_ps]
      if {$gate_stage_ps < 3.0} {
        utl::error FLW 976 [format "a gate delay buffer adds only %.1f ps" $gate_stage_ps]
      }
    }
    set offsets $after
    set values [dict values $offsets]
    set over [llength [lmap value $values {expr {abs($value) > $gate_ps ? 1 : [continue]}}]]
    utl::info FLW 972 [format "%s round %d: %d gates changed; gates %+.1f to %+.1f ps from the free mean, %d over %.0f ps" \
      $label $round [dict size $counts] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $gate_ps]
    if {[dict size $counts] == 0} {
      break
    }
  }
  return $changes
}

# Leaves whose registers arrive leaf_ps or more before the free mean get buffers of the tree's cell ahead of
# their sinks, as many as bring them nearest the mean; returns the number of leaves.
proc mud_balance::leaves {} {
  variable leaf_ps
  variable leaf_delay_cell
  set block [ord::get_db_block]
  set figures [measure]
  set free_mean [mean [dict get $figures free]]
  set stage_ps 0.0
  set count 0
  dict for {name times} [dict get $figures leaves] {
    set offset [expr {[mean $times] - $free_mean}]
    if {$offset > -$leaf_ps} {
      continue
    }
    set net [$block findNet $name]
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks $term
      }
    }
    set stages [expr {$stage_ps > 0 ? max(1, int(round(-$offset / $stage_ps))) : 1}]
    delay $sinks $stages $leaf_delay_cell
    if {$stage_ps == 0} {
      set after [measure]
      set moved_to [[[lindex $sinks 0] getNet] getName]
      set stage_ps [expr {[mean [dict get $after leaves $moved_to]] - [mean [dict get $after free]] - $offset}]
      utl::info FLW 980 [format "a %s ahead of a leaf adds %.1f ps at SS" $leaf_delay_cell $stage_ps]
      if {$stage_ps < 3.0} {
        utl::error FLW 981 [format "a leaf delay buffer adds only %.1f ps" $stage_ps]
      }
      set more [expr {int(round(-$offset / $stage_ps)) - 1}]
      if {$more > 0} {
        delay $sinks $more $leaf_delay_cell
      }
    }
    incr count
  }
  utl::info FLW 977 "$count early leaves delayed"
  return $count
}

# The clock cells (every buffer, inverter and gate that drives a clock net) are made FIRM, so that the later
# legalizations, which place the repair's buffers, move none of them.
proc mud_balance::hold_in_place {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set inst [driver $net]
    if {$inst ne "" && [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 982 "$count clock cells held in place"
}

# A gate still more than gate_ps from the free mean once the buffers are in, which step by 18 ps or so, takes the
# faster or the slower flavour of its cell, a step of a few ps with the same footprint; one that this leaves no
# nearer the mean goes back. Returns the gates kept in the new flavour.
proc mud_balance::trim {} {
  variable gate_ps
  variable gate_fast_cell
  variable gate_slow_cell
  set block [ord::get_db_block]
  set before [::mud_figures::gate_offsets [measure]]
  set swapped {}
  dict for {name offset} $before {
    if {$offset > $gate_ps} {
      set cell $gate_fast_cell
    } elseif {$offset < -$gate_ps} {
      set cell $gate_slow_cell
    } else {
      continue
    }
    set inst [$block findInst $name]
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  if {![dict size $swapped]} {
    return 0
  }
  set after [::mud_figures::gate_offsets [measure]]
  set kept 0
  dict for {name master} $swapped {
    set inst [$block findInst $name]
    set was [dict get $before $name]
    set now [dict get $after $name]
    if {abs($now) < abs($was)} {
      incr kept
      utl::info FLW 983 [format "gate %s as %s: %+.1f to %+.1f ps from the free mean" $name \
        [[$inst getMaster] getName] $was $now]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
      utl::info FLW 984 [format "gate %s keeps %s: %+.1f ps would become %+.1f" $name $master $was $now]
    }
  }
  set values [dict values [::mud_figures::gate_offsets [measure]]]
  utl::info FLW 985 [format "%d of %d gates trimmed by flavour; gates %+.1f to %+.1f ps from the free mean" $kept \
    [dict size $swapped] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $kept
}

# Buffers with far loads are split first, then late gates move up the gates' tree. The delay buffers go in where their gate or leaf stands, over other
# cells, so the gates are balanced again once they are legalized; then the flavour trim, and the clock cells are
# held in place.
proc mud_balance::run {} {
  set changes [split]
  incr changes [hop]
  incr changes [gates "gates" 1]
  set leaves [leaves]
  incr changes [gates "gates after the leaves"]
  detailed_placement
  incr changes [gates "gates after legalization"]
  detailed_placement
  incr changes [trim]
  hold_in_place
  return [expr {$changes + $leaves}]
}
