# Writes faulty copies of the views: the fast view carries the slow corner's figures, as when both corners were
# loaded in one session, flt_tuser has no pin and irq loses its clock-to-output arc. The view check must fail on
# all three.
lassign $argv source target
file mkdir $target
file copy -force [file join $source mud.v] [file join $target mud.v]
set channel [open [file join $source mud_ss.lib]]
set text [read $channel]
close $channel

# Groups are indented by two spaces a level, and each closes on a line of its own.
proc group_end {text start indent} {
  set end [string first "\n$indent\}" $text [expr {$start + 1}]]
  if {$end < 0} {
    error "unclosed group at $start"
  }
  return [expr {$end + [string length $indent] + 1}]
}

proc pin_start {text name} {
  set start [string first "\n    pin(\"$name\") \{\n" $text]
  if {$start < 0} {
    error "no pin $name in the slow view"
  }
  return $start
}

# flt_tuser without a pin
set start [pin_start $text flt_tuser]
set text [string replace $text $start [group_end $text $start "    "] ""]
puts "Removed pin flt_tuser"

# irq without its clock-to-output arc
set start [pin_start $text irq]
set pin_end [group_end $text $start "    "]
set removed 0
set arc [string first "\n      timing() \{\n" $text $start]
while {$arc >= 0 && $arc < $pin_end} {
  set arc_end [group_end $text $arc "      "]
  if {[string first "timing_type : rising_edge;" [string range $text $arc $arc_end]] >= 0} {
    set text [string replace $text $arc $arc_end ""]
    set removed 1
    break
  }
  set arc [string first "\n      timing() \{\n" $text $arc_end]
}
if {!$removed} {
  error "irq has no clock-to-output arc in the slow view"
}
puts "Removed the clock-to-output arc of irq"

# slow figures in the fast view
foreach view {ss ff} {
  set channel [open [file join $target mud_$view.lib] w]
  puts -nonewline $channel [string map [list "library (mud_ss)" "library (mud_$view)"] $text]
  close $channel
}
puts "Wrote the slow view's figures as the fast view"
