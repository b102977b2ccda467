set clock_ports {clk axil_clk}
# Each reset enters a two-flop synchronizer and has no hold check in the SDC, so its view has a setup arc alone.
set reset_ports {rst_n axil_rst_n}
# the integration note's largest output load
set load_ff 10.0
# The kit's cells are about twice as fast at FF as at SS, and the wires are the same at both corners, so every
# clock-to-output at FF should lie well below 0.8 of its SS figure. A fast view written with the slow corner also
# loaded came out at 0.97 to 1.00.
set fast_ratio_limit 0.8
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc some {names} {
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

proc members {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# LIBERTY VIEWS
# Each view is read into a corner of its own, and its cell is found in the library that the file made.
define_corners ss ff
set views {}
foreach {corner file} [list ss $::env(MUD_SLOW_LIB) ff $::env(MUD_FAST_LIB)] {
  set before [lmap library [members [sta::liberty_library_iterator]] {$library name}]
  read_liberty -corner $corner $file
  set library ""
  foreach candidate [members [sta::liberty_library_iterator]] {
    if {[$candidate name] ni $before} {
      set library $candidate
    }
  }
  if {$library eq ""} {
    puts "FAIL $file gave no new library"
    exit 1
  }
  set cell [$library find_liberty_cell mud]
  if {$cell eq "NULL"} {
    puts "FAIL $file has no cell mud"
    exit 1
  }
  dict set views $corner $cell
  puts "Read $file: library [$library name]"
}

# PINS AND ARCS OF EACH VIEW
# pins holds {corner {name {direction clock}}}
# arcs holds {corner {pin {role related_pin ...}}}
set pins {}
set arcs {}
dict for {corner cell} $views {
  foreach port [members [$cell liberty_port_iterator]] {
    set bits [expr {[$port has_members] ? [members [$port member_iterator]] : [list $port]}]
    foreach bit $bits {
      if {![$bit is_pwr_gnd]} {
        dict set pins $corner [$bit name] [list [get_property $bit direction] [get_property $bit is_clock]]
      }
    }
  }
  set view_arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set related [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend view_arcs [[$arc_set to] name] [$arc_set role] $related
  }
  dict set arcs $corner $view_arcs
}

# CLOCK-TO-OUTPUT AT BOTH CORNERS
# A netlist holding one instance of the view is timed with each corner's Liberty, and every clock-to-output arc
# is read at the largest load.
set cell [dict get $views ss]
set declarations {}
set connections {}
set names {}
foreach port [members [$cell liberty_port_iterator]] {
  if {[$port is_pwr_gnd]} {
    continue
  }
  set range ""
  if {[$port has_members]} {
    set bits [members [$port member_iterator]]
    regexp {\[(\d+)\]$} [[lindex $bits 0] name] -> first
    regexp {\[(\d+)\]$} [[lindex $bits end] name] -> last
    set range "\[$first:$last\] "
  }
  lappend names [$port name]
  lappend declarations "  [get_property $port direction] $range[$port name];"
  lappend connections ".[$port name]([$port name])"
}
set wrapper $::env(MUD_OUT)/views_wrapper.v
set channel [open $wrapper w]
puts $channel "module mud_views ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  mud u_mud ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
# {output {corner seconds}}: the longest clock-to-output arc of each output
set clock_to_output {}
set pins_to_time {}
if {[catch {link_design mud_views} message]} {
  fail "the two views cannot be timed as corners of one cell: $message"
} else {
  set_load $load_ff [all_outputs]
  sta::find_delays
  set pins_to_time [get_pins u_mud/*]
}
foreach pin $pins_to_time {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "Reg Clk to Q"} {
      continue
    }
    foreach corner {ss ff} {
      foreach arc [$edge timing_arcs] {
        set delay [$edge arc_delay $arc [sta::find_scene $corner] max]
        set output [$pin port_name]
        if {![dict exists $clock_to_output $output $corner] || $delay > [dict get $clock_to_output $output $corner]} {
          dict set clock_to_output $output $corner $delay
        }
      }
    }
  }
  $edges finish
}

# NETLIST
# The netlist is linked with the kit's cells, so that unread inputs and outputs tied to a constant are known.
foreach file $::env(MUD_CELL_LIBS) {
  read_liberty -corner ss $file
  read_liberty -corner ff $file
}
read_verilog $::env(MUD_NETLIST)
link_design mud
set ports {}
foreach pin [members [[sta::top_instance] pin_iterator]] {
  set direction [sta::pin_direction $pin]
  set loads 0
  foreach other [members [$pin connected_pin_iterator]] {
    if {![$other is_top_level_port] && [$other is_load]} {
      incr loads
    }
  }
  set kind read
  if {[get_full_name $pin] in $clock_ports} {
    set kind clock
  } elseif {$direction eq "input" && !$loads} {
    set kind unread
  } elseif {$direction eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    set kind constant
  }
  dict set ports [get_full_name $pin] [list $direction $kind]
}
set counts {}
dict for {name port} $ports {
  dict incr counts [join $port " "]
}
puts "Netlist $::env(MUD_NETLIST): [dict size $ports] ports ([join [lmap {key count} $counts {string cat "$count $key"}] ", "])"
if {![dict size $ports]} {
  puts "FAIL the netlist has no ports"
  exit 1
}

# PORTS
dict for {corner cell} $views {
  set missing {}
  set turned {}
  dict for {name port} $ports {
    if {![dict exists $pins $corner $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $pins $corner $name] 0] ne [lindex $port 0]} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys [dict get $pins $corner]] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  set unclocked {}
  foreach name $clock_ports {
    if {![dict exists $pins $corner $name] || ![lindex [dict get $pins $corner $name] 1]} {
      lappend unclocked $name
    }
  }
  if {[llength $missing]} {
    fail "$corner view misses ports of the netlist ([llength $missing]): [some $missing]"
  }
  if {[llength $turned]} {
    fail "$corner view has ports in the wrong direction ([llength $turned]): [some $turned]"
  }
  if {[llength $extra]} {
    fail "$corner view has pins that the netlist lacks ([llength $extra]): [some $extra]"
  }
  if {[llength $unclocked]} {
    fail "$corner view does not mark [some $unclocked] as clock"
  }
  if {![llength $missing] && ![llength $turned] && ![llength $extra] && ![llength $unclocked]} {
    puts "PASS $corner view has every port of the netlist, clocks marked"
  }
}

# ARCS
# Every input that the netlist reads has setup and hold against a clock, and every output that is not tied has a
# clock-to-output arc.
dict for {corner cell} $views {
  set without {}
  dict for {name port} $ports {
    lassign $port direction kind
    if {$kind ne "read" || ![dict exists $pins $corner $name]} {
      continue
    }
    set found {}
    if {[dict exists $arcs $corner $name]} {
      foreach {role related} [dict get $arcs $corner $name] {
        if {$related in $clock_ports} {
          lappend found $role
        }
      }
    }
    if {$direction eq "input"} {
      set needed [expr {$name in $reset_ports ? {setup} : {setup hold}}]
    } else {
      set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
      if {$role ni $found} {
        lappend without "$name ($role)"
      }
    }
  }
  if {[llength $without]} {
    fail "$corner view lacks arcs ([llength $without]): [some $without]"
  } else {
    puts "PASS $corner view has setup and hold on every read input and clock-to-output on every driven output"
  }
}

# FAST AGAINST SLOW
set slower {}
set ratios {}
set figures {ss {} ff {}}
dict for {name port} $ports {
  lassign $port direction kind
  if {$direction ne "output" || $kind ne "read"} {
    continue
  }
  if {![dict exists $clock_to_output $name ss] || ![dict exists $clock_to_output $name ff]} {
    continue
  }
  set slow [dict get $clock_to_output $name ss]
  set fast [dict get $clock_to_output $name ff]
  dict lappend figures ss $slow
  dict lappend figures ff $fast
  lappend ratios [expr {$fast / $slow}]
  if {$fast > $fast_ratio_limit * $slow} {
    lappend slower $name
  }
}
if {![llength $ratios]} {
  fail "no clock-to-output arc was timed at both corners"
} else {
  foreach corner {ss ff} {
    set values [dict get $figures $corner]
    puts [format "Clock-to-output at %.0f fF, %s: %.1f to %.1f ps over %d outputs" $load_ff $corner \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [llength $values]]
  }
  set spread [format "ff/ss %.2f to %.2f" [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
  if {[llength $slower]} {
    fail [format "ff clock-to-output is not below %.1f of ss on %d outputs (%s): %s" $fast_ratio_limit \
      [llength $slower] $spread [some $slower]]
  } else {
    puts [format "PASS ff clock-to-output below %.1f of ss on all %d outputs (%s)" $fast_ratio_limit [llength $ratios] \
      $spread]
  }
}

if {$failures} {
  puts "FAIL views ($failures failed)"
  exit 1
}
puts "PASS views"
