# RESET SYNCHRONIZERS
# Both stages behind each reset port stay ordinary flops and out of the chains.
set keep {}
foreach port {rst_n axil_rst_n} {
  set first [all_fanout -from [get_ports $port] -endpoints_only -only_cells -flat]
  foreach cell $first {
    lappend keep [get_full_name $cell]
    foreach second [all_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells -flat] {
      lappend keep [get_full_name $second]
    }
  }
}
set keep [lsort -unique $keep]
puts "Scan: [llength $keep] reset synchronizer flops kept out: [join $keep {, }]"

# SCAN FLOPS
# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its own name with SE on scan_en.
# SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {$name in $keep} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan: $replaced flops replaced by scan flops"

set report [open $::env(REPORTS_DIR)/scan_replace.txt w]
puts $report "replaced $replaced"
puts $report "kept [join $keep { }]"
close $report
