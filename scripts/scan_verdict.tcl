lassign $argv trace_file record_file

# EXPECTED CHAINS
# Each line of the trace holds the chain, its flops, the inverters on its path and the length in the flow's
# report (-1 when there is none).
set stream [open $trace_file]
set chains {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {![regexp {^chain (\d+) (\d+) (\d+) (-?\d+)$} $line -> chain length inverters reported]} {
    puts "FAIL: unreadable trace line '$line'"
    exit 1
  }
  dict set chains $chain [list $length $inverters $reported]
}
close $stream
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  puts "FAIL: the trace does not list chains 0 to 15"
  exit 1
}

# RECORD
# A line per shift: the 16 bits that went in before the edge, then scan_out after it, both chain 15 first.
set stream [open $record_file]
set inputs {}
set outputs {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {![regexp {^([01]{16}) ([01xz]{16})$} $line -> applied seen]} {
    puts "FAIL: unreadable record line '$line'"
    exit 1
  }
  lappend inputs [string reverse $applied]
  lappend outputs [string reverse $seen]
}
close $stream
set shifts [llength $inputs]

# VERDICT
# Every flop starts unknown, so a chain of N flops shows its first known bit N shifts after the first bit went
# in. SDFH has only QN, so a chain of odd length inverts.
set passed 0
set failed 0
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [dict get $chains $chain] length inverters reported
  set problems {}
  if {$length == 0} {
    lappend problems "no chain in the netlist trace"
  }
  if {$reported >= 0 && $reported != $length} {
    lappend problems "the flow's report gives $reported flops"
  }
  set first -1
  for {set shift 0} {$shift < $shifts} {incr shift} {
    if {[string index [lindex $outputs $shift] $chain] in {0 1}} {
      set first $shift
      break
    }
  }
  if {$first < 0} {
    lappend problems "broken, scan_out unknown for all $shifts shifts"
  } else {
    set polarity [expr {[string index [lindex $outputs $first] $chain] ^ [string index [lindex $inputs 0] $chain]}]
    set wrong 0
    set compared 0
    set values {0 0 0 0}
    for {set shift $first} {$shift < $shifts} {incr shift} {
      set sent [string index [lindex $inputs [expr {$shift - $first}]] $chain]
      set seen [string index [lindex $outputs $shift] $chain]
      incr compared
      if {$seen ni {0 1} || $seen != ($sent ^ $polarity)} {
        incr wrong
      }
      lset values $sent [expr {[lindex $values $sent] + 1}]
      if {$shift > $first && $sent != [string index [lindex $inputs [expr {$shift - $first - 1}]] $chain]} {
        lset values [expr {2 + $sent}] [expr {[lindex $values [expr {2 + $sent}]] + 1}]
      }
    }
    if {$first + 1 < $length} {
      lappend problems "too short, [expr {$first + 1}] flops shifted"
    } elseif {$first + 1 > $length} {
      lappend problems "too long, [expr {$first + 1}] flops shifted"
    }
    if {$polarity != $length % 2} {
      lappend problems [format "%s, but %d flops %s (inverters on the path: %d)" \
        [expr {$polarity ? "inverts" : "does not invert"}] $length [expr {$length % 2 ? "invert" : "do not invert"}] \
        $inverters]
    }
    if {$wrong} {
      lappend problems "$wrong of $compared bits wrong"
    }
    # A pattern with fewer than 16 of each value or of each edge would prove little.
    if {[tcl::mathfunc::min {*}$values] < 16} {
      lappend problems "pattern too plain over the compared shifts ($values zeros, ones, falls, rises)"
    }
  }
  if {[llength $problems]} {
    incr failed
    puts [format "chain %2d: %4d flops, FAIL (%s)" $chain $length [join $problems "; "]]
  } else {
    incr passed
    puts [format "chain %2d: %4d flops, %s, %d bits compared, PASS" $chain $length \
      [expr {$polarity ? "inverting" : "not inverting"}] $compared]
  }
}
puts "$passed chains passed, $failed failed"
exit [expr {$failed > 0}]
