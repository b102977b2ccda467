read_db $::env(MUD_ODB)
puts "Checking $::env(MUD_ODB)"
if {[info exists ::env(MUD_CHECK_CASE)] && $::env(MUD_CHECK_CASE) ne ""} {
  puts "Applying $::env(MUD_CHECK_CASE)"
  source $::env(MUD_CHECK_CASE)
}

# CELL COUNT BY VT
# Standard cells with a signal pin are counted, ties, clock buffers and clock gates included. Macros and the
# physical-only cells (taps, fill, decap) are left out, since they have no Vt choice or carry no logic.
set counts {R 0 L 0 SL 0}
set left_out 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[$master isBlock] || !$signals} {
    incr left_out
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} {
  puts "FAIL Vt mix: [llength $unknown] cells of no known Vt ([lrange [lsort -unique $unknown] 0 4])"
  exit 1
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL Vt mix: no standard cells"
  exit 1
}
puts "Counted $total standard cells; $left_out macros and physical-only cells left out"

# SHARES
set failures 0
foreach {flavour name} {SL SLVT L LVT R RVT} {
  set share [expr {100.0 * [dict get $counts $flavour] / $total}]
  switch $flavour {
    SL      { set ok [expr {$share <= 28.0}]; set limit "at most 28%" }
    R       { set ok [expr {$share >= 30.0}]; set limit "at least 30%" }
    default { set ok 1; set limit "no limit" }
  }
  set verdict [expr {$flavour eq "L" ? "    " : ($ok ? "PASS" : "FAIL")}]
  puts [format "%s %-4s %6d cells %5.1f%% (%s)" $verdict $name [dict get $counts $flavour] $share $limit]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  puts "FAIL Vt mix"
  exit 1
}
puts "PASS Vt mix"
