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
