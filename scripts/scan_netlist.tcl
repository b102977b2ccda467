read_db $::env(MUD_ODB)
set block [ord::get_db_block]
set out $::env(MUD_OUT)

# CHAIN TRACE
# Each chain is followed from scan_in through buffers and inverters to the next SI pin, and from that flop's
# QN onwards, until a scan_out port is reached.
proc next_stops {net inverters} {
  set stops {}
  set seen {}
  set queue [list [list $net $inverters]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverters
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend stops [list flop $inst $inverters]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        set inverted [expr {$inverters + ($kind eq "INV")}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inverted]
          }
        }
      }
    }
  }
  return $stops
}

set report_file [string map {/results/ /reports/} [file dirname $::env(MUD_ODB)]]/scan_chains.txt
set reported {}
if {[file exists $report_file]} {
  set stream [open $report_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
      dict set reported $chain $length
    } elseif {[string trim $line] ne ""} {
      error "unreadable line '$line' in $report_file"
    }
  }
  close $stream
  puts "Flow report: $report_file"
} else {
  puts "Flow report: none at $report_file, lengths come from the netlist alone"
}

set chains {}
set on_chain {}
set table [open $out/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set inverters 0
  set fault ""
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} {
    set fault "scan_in\[$chain\] drives nothing"
  }
  while {$fault eq ""} {
    set stops [next_stops $net 0]
    if {[llength $stops] != 1} {
      set fault "forks or stops after [llength $flops] flops ([llength $stops] loads)"
      break
    }
    lassign [lindex $stops 0] kind object stage_inverters
    incr inverters $stage_inverters
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set fault "ends at $object"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set fault "reaches [$object getName] a second time"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "stops at the open QN of [$object getName]"
    }
  }
  set length [llength $flops]
  set flow_length [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : -1}]
  if {$fault ne ""} {
    puts "Trace: chain $chain $fault"
    set length 0
  }
  dict set chains $chain $flops
  puts $table "chain $chain $length $inverters $flow_length"
}
close $table

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Trace: $scan_flops scan flops, [dict size $on_chain] on the chains"

# PLANTED FAULTS
if {[info exists ::env(MUD_CHECK_CASE)] && $::env(MUD_CHECK_CASE) ne ""} {
  puts "Applying $::env(MUD_CHECK_CASE)"
  source $::env(MUD_CHECK_CASE)
}

# NETLIST
# Physical-only cells (taps, fill, decap) have no model and no signal pin, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# The flow names each scan_en buffer after the net it drives, which Verilog does not allow in one module, so the
# copy written here renames those cells.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "Netlist: $renamed cells renamed apart from their nets"
write_verilog -remove_cells $physical $out/mud.v
puts "Netlist written to $out/mud.v"
