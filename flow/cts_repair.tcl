# MACRO CLOCK PINS
# Each macro is clocked with the registers that feed and sample it: from the leaf of its nearest free register.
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

# A leaf counts only registers (run7: an SRAM on an upper net that fed a clock gate came 108 ps before the mean).
proc mud_register {inst} {
  set master [$inst getMaster]
  return [expr {[$inst isPlaced] && [$master isSequential] && ![regexp {^ICG} [$master getName]]}]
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
    } elseif {[mud_register [$iterm getInst]]} {
      incr flops
    }
  }
  if {$flops > 0 && [regexp {^BUF} $driver_master]} {
    lappend leaves $net [[mud_root_net $net] getName]
  }
}

# Each macro gets a buffer of its own beside that leaf's buffer (run3: two 25 fF pins on a leaf gave 90.8 ps at TT).
set macro_pins [dict create]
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
      if {[$sink isOutputSignal] || ![mud_register [$sink getInst]]} {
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
  dict lappend macro_pins [[$iterm getInst] getName] [list $iterm $best $best_distance]
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set macro_buffers 0
dict for {macro_name pins} $macro_pins {
  lassign [lindex $pins 0] first leaf
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  if {$feed eq ""} {
    utl::error FLW 926 "leaf buffer [$leaf_buffer getName] of $macro_name has no input net"
  }
  set name clkbuf_macro_$macro_buffers
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] bx by
  $buffer setOrient [$leaf_buffer getOrient]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    lassign $pin iterm leaf distance
    $iterm connect $net
    utl::info FLW 922 [format "%s/%s on %s, beside %s, %.1f um from its nearest register" $macro_name \
      [[$iterm getMTerm] getName] $name [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  }
  incr macro_buffers
}

# LEAF BUFFERS AMONG THEIR SINKS
# A leaf buffer that the builder left over 10 um outside its sinks' box moves to their centre (rel3: 64 ps of
# clock-pin slew at TT on an ingest slot's far registers, at most 60).
set leaf_moves 0
set limit [expr {10 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set sequential 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      incr sequential
    }
    lassign [mud_pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || $sequential == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [mud_pin_center [$driver findITerm Y]] x y
  set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x) + max(0, $x - [tcl::mathfunc::max {*}$xs])
                     + max(0, [tcl::mathfunc::min {*}$ys] - $y) + max(0, $y - [tcl::mathfunc::max {*}$ys])}]
  if {$outside <= $limit} {
    continue
  }
  set master [$driver getMaster]
  set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2.0)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2.0)}]
  $driver setLocation $x $y
  incr leaf_moves
}
utl::info FLW 951 "$leaf_moves leaf buffers moved among their sinks"
global_connect
estimate_parasitics -placement

# GATED BRANCHES BALANCED
# The builder balances gated branches coarsely; moves, flavours and delays measured on the built tree do it
# (flow/clock_balance.tcl).
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
utl::info FLW 933 "[mud_balance::run] clock tree changes to balance the gated branches"
global_connect

# SCAN CHAINS IN CLOCK-LEAF ORDER
# Hops within one leaf need no hold buffer, so the final leaves order the chains (flow/scan_reorder.tcl).
source flow/scan_reorder.tcl
mud_scan::reorder
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(MUD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE BETWEEN THE CLOCKS
# Paths between clk and axil_clk are single-cycle, and axil_clk's small tree is early: buffers at its root close it.
proc mud_clock_offset {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
}
proc mud_delay_root {count} {
  set block [ord::get_db_block]
  set port [$block findBTerm axil_clk]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {[[$block getCoreArea] yMax] / double([$block getDbUnitsPerMicron]) - 2.0}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name axil_clk_delay_[incr ::mud_root_delays]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CTS_BUF_LIST) -buffer_name $name \
      -net_name ${name}_net -location [list $x $y]
  }
  estimate_parasitics -placement
}
set ::mud_root_delays 0
set offset [mud_clock_offset]
utl::info FLW 923 [format "clk arrives %.1f ps after axil_clk at the slow corner" $offset]
if {$offset > 20} {
  # Four buffers give the delay of one, most of the rest go in at once, and the last one at a time.
  mud_delay_root 4
  set stage_delay [expr {($offset - [mud_clock_offset]) / 4.0}]
  if {$stage_delay < 5.0} {
    utl::error FLW 925 [format "a root buffer of axil_clk adds only %.1f ps" $stage_delay]
  }
  mud_delay_root [expr {max(0, int(0.8 * [mud_clock_offset] / $stage_delay))}]
  while {[mud_clock_offset] > $stage_delay / 2 && $::mud_root_delays < 64} {
    mud_delay_root 1
  }
  utl::info FLW 924 [format "%d buffers at the root of axil_clk, about %.1f ps each; clk now arrives %.1f ps after it" \
    $::mud_root_delays $stage_delay [mud_clock_offset]]
}

# TIMING REPAIR
# Setup and hold on the built tree, at both corners (SKIP_CTS_REPAIR_TIMING leaves it to this hook).
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
# The tree's figures at both corners (flow/clock_report.tcl).
source flow/clock_report.tcl
