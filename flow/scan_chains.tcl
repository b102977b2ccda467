# CHAIN MEMBERS
# Chain 15 takes the axil_clk registers, chains 0 to 14 the clk registers, so that no chain crosses a domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_flops {}
foreach cell [all_registers -clock axil_clk -cells] {
  dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[dict exists $register_flops [$inst getName]]} {
    lappend axil_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# ORDER BY LOCATION
# The clk flops are cut into 15 strips of equal count from west to east. Each chain runs down the west half of
# its strip and back up the east half, so that both of its ends lie near the north edge where its pins are.
proc order_strip {entries} {
  set by_x [lsort -real -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  set ordered {}
  foreach entry [concat $down $up] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set core_flops [lsort -real -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / 15}]
  set last [expr {($chain + 1) * [llength $core_flops] / 15 - 1}]
  lappend chains [order_strip [lrange $core_flops $first $last]]
}
lappend chains [order_strip $axil_flops]

# STITCHING
# SDFH has only QN, so the data inverts at every stage of a chain. The RTL ties each scan_out low; the tie goes.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  lappend lengths [llength $flops]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  puts $report "chain $chain [lindex $lengths $chain]"
}
close $report
puts "Scan: chain lengths [join $lengths { }]"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, over 15,000 pins, which the repair step buffers very slowly.
# Two levels of buffers are built here instead, each driving up to 24 pins that lie together.
proc buffer_by_location {net loads level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set located {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend located [list $iterm $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set groups [expr {([llength $located] + 23) / 24}]
  set strips [expr {max(1, int(sqrt($groups)))}]
  set per_strip [expr {([llength $located] + $strips - 1) / $strips}]
  set inputs {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lsort -integer -index 2 [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set first 0} {$first < [llength $members]} {incr first 24} {
      set group [lrange $members $first [expr {$first + 23}]]
      set name "scan_en_tree_${level}_[llength $inputs]"
      # The buffer and its output net get different names: a written netlist may not reuse one name for both.
      set buffer [odb::dbInst_create $block $master "${name}_buf"]
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach member $group {
        lassign $member iterm load_x load_y
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
  }
  return $inputs
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_pins $iterm
  }
}
set leaves [buffer_by_location $scan_enable $enable_pins 1]
set trunks [buffer_by_location $scan_enable $leaves 2]
puts "Scan: scan_en drives [llength $trunks] buffers over [llength $leaves] leaf buffers and [llength $enable_pins] pins"
