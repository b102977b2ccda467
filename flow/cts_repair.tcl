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

# A leaf counts only registers: clock gates are sequential cells too, and in run7 an SRAM joined a net of the
# upper tree that fed a clock gate, and was clocked 250 ps ahead of the registers (108 ps against their mean).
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

# Each macro's clock pins then get a buffer of their own, of the tree's cell, fed by the net that feeds that leaf's
# buffer, so that the macro stays at the leaf's depth on the register tree. A macro clock pin loads 25 fF against
# under 1 fF for a register pin, and in run3 two of them on a leaf of eleven registers slowed that leaf's edge to
# 90.8 ps at TT, over the clock-pin slew limit of 60 ps.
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
global_connect
estimate_parasitics -placement

# GATED BRANCHES BALANCED
# Every gate's registers are brought to the free registers' mean by delays measured on the built tree
# (flow/clock_balance.tcl); the builder's own balance is coarse.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
utl::info FLW 933 "[mud_balance::run] clock tree changes to balance the gated branches"
global_connect

# SCAN CHAINS IN CLOCK-LEAF ORDER
# Hops within one leaf need no hold buffer, so the chains are put in leaf order once the leaves are final
# (flow/scan_reorder.tcl).
source flow/scan_reorder.tcl
mud_scan::reorder
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now that the
# tree exists, ahead of timing repair.
set ::clock_tree_built 1
source $::env(MUD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE BETWEEN THE CLOCKS
# Every path between clk and axil_clk is timed single-cycle on the shared edge. The builder balances each clock
# alone, and the register clock's small tree reaches its registers far earlier than the core clock's, which
# costs setup on one side of the crossing and hold buffers on the other. Buffers of the tree's own cell at the
# root of axil_clk close the difference of the mean arrivals at the slow corner.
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
source flow/clock_report.tcl
