# RESET SYNCHRONIZERS
# Both stages behind each reset port stay ordinary flops and out of the chains. The search runs through the port
# buffer and any gate up to the first flop, then once more from that flop's output.
proc flops_behind {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set block [ord::get_db_block]
set keep {}
foreach port {rst_n axil_rst_n} {
  foreach first [flops_behind [list [[$block findBTerm $port] getNet]]] {
    lappend keep [$first getName]
    foreach second [flops_behind [list [[$first findITerm QN] getNet]]] {
      lappend keep [$second getName]
    }
  }
}
set keep [lsort -unique $keep]
puts "Scan: [llength $keep] reset synchronizer flops kept out: [join $keep {, }]"

# SCAN FLOPS
# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its own name with SE on scan_en.
# SI stays open until the chains are stitched by location.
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
