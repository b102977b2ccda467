# SCAN CHAINS IN CLOCK-LEAF ORDER
# The chains are stitched by location after global placement (flow/scan_chains.tcl), before the clock tree
# exists. A hop between two registers on different leaves of the tree sees the skew between those leaves, and in
# run7 such hops carried nearly all of the tree stage's hold buffers: 7,260 of the 10,769 hops crossed leaves and
# took 5,387 buffers, the 3,509 hops within one leaf took 26. Putting each chain in leaf order alone left 2,132
# hops across leaves, since a leaf's registers lay in several of the 15 west-to-east strips. Once the tree is
# built, the clk registers of all 15 chains are therefore put in leaf order together and cut again into 15 chains
# of equal length, which keep their ports; the axil_clk chain is put in leaf order alone. Sourced in
# flow/cts_repair.tcl after the tree is built and before timing repair.

namespace eval mud_scan {}

# The instance that drives the net, or "".
proc mud_scan::driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc mud_scan::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# From a net, through buffers only, to the scan inputs and the scan_out port that it reaches: a list of
# {kind object pin}, kind SI (an iterm) or PORT (a bterm). The pin is the first one on the way whose path
# serves that input or port alone, so that moving it leaves every other load where it was.
proc mud_scan::reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list PORT $bterm $bterm]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list SI $term $term]
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          # The buffer moves with the path only where the path's pin below it is its output's one load.
          set out_net [$out getNet]
          set loads [expr {[llength [$out_net getBTerms]]
                           + [llength [lsearch -all [lmap load [$out_net getITerms] {$load isInputSignal}] 1]]}]
          foreach entry [reach $out_net] {
            set pin [lindex $entry 2]
            if {$loads == 1 && [$pin getNet] eq $out_net} {
              set pin $term
            }
            lappend found [list [lindex $entry 0] [lindex $entry 1] $pin]
          }
        }
      }
    }
  }
  return $found
}

proc mud_scan::reorder {} {
  set block [ord::get_db_block]
  # Each chain's old order, from its port along the chain, its head net (on the first register's SI) and the
  # pin that leads to its scan_out.
  set old {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set order {}
    set head_net ""
    set tail_pin ""
    while {1} {
      set next [reach $net]
      set si [lsearch -all -inline -index 0 $next SI]
      set port [lsearch -all -inline -index 0 $next PORT]
      if {[llength $si] + [llength $port] != 1} {
        utl::error FLW 960 "scan chain $chain: [llength $si] scan inputs and [llength $port] ports after [$net getName]"
      }
      if {[llength $port]} {
        set tail_pin [lindex $port 0 2]
        break
      }
      set term [lindex $si 0 1]
      if {$head_net eq ""} {
        set head_net [$term getNet]
      }
      set inst [$term getInst]
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 961 "scan chain $chain: [$inst getName] has no QN net"
      }
    }
    dict set old $chain [list $order $head_net $tail_pin]
  }
  if {[dict size $old] != 16} {
    utl::error FLW 962 "[dict size $old] scan chains found, 16 expected"
  }
  # Chains 0 to 14 hold the clk registers and chain 15 those of axil_clk (flow/scan_chains.tcl). The clk
  # registers are put in leaf order across their 15 chains and cut again into 15 chains of equal length: the
  # leaves in the order of their registers' mean place along the old chains, which run from west to east, and
  # the registers of a leaf in their old order. The axil_clk chain is put in leaf order alone.
  set groups [list [lmap chain [lrange [lsort -integer [dict keys $old]] 0 14] {set chain}] [list 15]]
  set new {}
  foreach group $groups {
    set members {}
    set index 0
    set total 0
    foreach chain $group {
      foreach inst [lindex [dict get $old $chain] 0] {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
      }
    }
    set leaves {}
    dict for {leaf entries} $members {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
      lappend leaves [list $mean $entries]
    }
    set all {}
    foreach leaf [lsort -real -index 0 $leaves] {
      foreach entry [lsort -integer -index 0 [lindex $leaf 1]] {
        lappend all [lindex $entry 1]
      }
    }
    set count [llength $group]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * [llength $all] / $count}]
      set last [expr {($k + 1) * [llength $all] / $count - 1}]
      dict set new [lindex $group $k] [lrange $all $first $last]
    }
  }
  # Hops across leaves, before and after.
  set hops 0
  set cross_before 0
  set cross_after 0
  dict for {chain entry} $old {
    foreach {kind order} [list before [lindex $entry 0] after [dict get $new $chain]] {
      for {set k 1} {$k < [llength $order]} {incr k} {
        set a [[[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet] getName]
        set b [[[[lindex $order $k] findITerm CLK] getNet] getName]
        incr cross_$kind [expr {$a ne $b}]
        if {$kind eq "before"} {
          incr hops
        }
      }
    }
  }
  # Stitch again: each chain's first register on its old head net, each next one on its predecessor's QN net,
  # and the pin that led to scan_out on the last register's QN net. Buffers of old hops left without a load go.
  set moved 0
  set removed 0
  set old_nets {}
  set lengths {}
  foreach chain [lsort -integer [dict keys $new]] {
    lassign [dict get $old $chain] order head_net tail_pin
    set previous $head_net
    foreach inst [dict get $new $chain] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }
    if {[$tail_pin getNet] ne $previous} {
      lappend old_nets [$tail_pin getNet]
      $tail_pin disconnect
      $tail_pin connect $previous
    }
    lappend lengths [llength [dict get $new $chain]]
  }
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0
           && [llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]] == 0} {
      set inst [driver $net]
      if {$inst eq "" || ![is_buffer $inst]} {
        break
      }
      set input "NULL"
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set input [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
  foreach chain [lsort -integer [dict keys $new]] length $lengths {
    puts $report "chain $chain $length"
  }
  close $report
  utl::info FLW 963 [format "scan chains in clock-leaf order: %d of %d hops crossed leaves, now %d; %d scan inputs moved, %d buffers of old hops removed; chain lengths %s" \
    $cross_before $hops $cross_after $moved $removed [join $lengths " "]]
}
