source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(MUD_STAGE)]} {
  set stage $::env(MUD_STAGE)
} elseif {[file exists $::env(RESULTS_DIR)/3_place.odb]} {
  set stage 3_place
} else {
  set stage 3_3_place_gp
}
puts "Checking $stage"
load_design $stage.odb 2_floorplan.sdc
if {[info exists ::env(MUD_CHECK_CASE)]} {
  puts "Applying $::env(MUD_CHECK_CASE)"
  source $::env(MUD_CHECK_CASE)
}

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc report_value {file key} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$key (\\S+)" $text -> value]} {
    error "$key missing in $file"
  }
  return $value
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set halo 2.0

# OUTLINE AND UTILIZATION
set outline $::env(REPORTS_DIR)/outline.txt
set synthesized_area [expr {[report_value $outline synthesized_cell_area_um2] + [report_value $outline macro_area_um2]}]
set start [expr {100.0 * $synthesized_area / ($core_width * $core_height)}]
verdict [expr {abs($start - 100.0 * $::env(MUD_UTILIZATION)) <= 1.0}] [format "starting utilization %.2f%% of this core (target %.0f%%)" $start [expr {100.0 * $::env(MUD_UTILIZATION)}]]
# The die, not the core, is held to the aspect: its height is the row shared with the neighbouring blocks.
# One row (0.27 um) of rounding moves the aspect by about 0.003.
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($die_aspect - $::env(MUD_ASPECT)) <= 0.004}] [format "die %.3f x %.3f um, aspect %.4f (core %.3f x %.3f um, %.3f)" [um [$die dx]] [um [$die dy]] $die_aspect $core_width $core_height [expr {$core_width / $core_height}]]
verdict [expr {abs($core_width - [report_value $outline core_width_um]) < 0.001 && abs($core_height - [report_value $outline core_height_um]) < 0.001}] "core matches the outline computed from the synthesized netlist"

# Fill cells (spacers and decaps) fill the rows after routing and are no logic: they are left out of both
# densities, so the check reads the same on a placed and on a final database.
proc mud_fill_cell {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![mud_fill_cell $master]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [report_value $::env(REPORTS_DIR)/floorplan.txt free_area_um2]
set free_utilization [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$free_utilization <= 70.0}] [format "utilization of the free area %.1f%% (at most 70%%)" $free_utilization]

# MACROS
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  verdict [expr {([$box xMin] - [$core xMin]) % 54 == 0}] "$name on the site grid"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - 12) % 48 != 0} {
      incr off_track
    }
  }
  verdict [expr {$off_track == 0}] "$name signal pins on M4 tracks ($off_track off)"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
}

# Pairs of one master: an MY macro with an R0 partner to its east faces it across the channel.
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[[$other getMaster] getName] eq [[$inst getMaster] getName] && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
        set partner $other
      }
    }
  }
  if {$partner eq ""} {
    verdict 0 "[$inst getName] has no partner facing it"
    continue
  }
  set gap [um [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
  verdict [expr {$gap >= 10.0}] [format "%s and %s face each other across %.2f um" [$inst getName] [$partner getName] $gap]
}

# KEEP-OUTS
# The corridor's partial blockage steers global placement and comes off before detailed placement, so the
# corridor is judged by its height and by the density of the cells in it.
set corridor_height [report_value $::env(REPORTS_DIR)/floorplan.txt corridor_um]
verdict [expr {$corridor_height >= 20.0 && $corridor_height <= 25.0}] [format "antenna corridor %.2f um high" $corridor_height]
set corridor_top [expr {[$core yMin] + int(round($corridor_height * $dbu))}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box yMax] == $corridor_top} {
    verdict [expr {[$blockage getMaxDensity] < 100 && ![$blockage isSoft]}] "antenna corridor blockage is partial ([$blockage getMaxDensity]%)"
  }
}
set corridor_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [mud_fill_cell $master]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $corridor_top} {
    set corridor_cells [expr {$corridor_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set corridor_density [expr {100.0 * $corridor_cells / ($core_width * $corridor_height)}]
verdict [expr {$corridor_density <= 55.0}] [format "cells fill %.1f%% of the antenna corridor (at most 55%%)" $corridor_density]

# Cells are legal only after detailed placement, so the halos are judged there.
set intruders 0
foreach inst [expr {$stage ne "3_3_place_gp" ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    set margin [expr {int($halo * $dbu) - 1}]
    if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin && [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no cell inside a macro halo of $halo um ($intruders found)"

# PINS
set corridor_top_um [um $corridor_top]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set wrong_side {}
set wrong_layer {}
set behind_macro {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 1.0} {
    set side west
  } elseif {$x > $die_width - 1.0} {
    set side east
  } elseif {$y > $die_height - 1.0} {
    set side north
  } else {
    set side south
  }
  set south_part [expr {$y < $corridor_top_um}]
  switch -glob $name {
    ant_in_*  { set ok [expr {$side eq "west" && $south_part}] }
    ant_out_* { set ok [expr {$side eq "east" && $south_part}] }
    ch_*      { set ok [expr {$side eq "west" && !$south_part}] }
    flt_*     { set ok [expr {$side eq "east" && !$south_part}] }
    default   { set ok [expr {$side eq "north"}] }
  }
  if {$name in {clk axil_clk rst_n axil_rst_n}} {
    set ok [expr {$ok && abs($x - $die_width / 2) < $die_width / 4}]
  }
  if {!$ok} {
    lappend wrong_side "$name ($side)"
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    lappend wrong_layer "$name ($layer)"
  }
  if {$layer eq "M4"} {
    foreach macro $macros {
      set keepout [$macro getBBox]
      set near_west [expr {[um [expr {[$keepout xMin] - [$core xMin]}]] <= $halo}]
      set near_east [expr {[um [expr {[$core xMax] - [$keepout xMax]}]] <= $halo}]
      set beside [expr {$y >= [um [$keepout yMin]] - $halo && $y <= [um [$keepout yMax]] + $halo}]
      if {$beside && (($side eq "west" && $near_west) || ($side eq "east" && $near_east))} {
        lappend behind_macro $name
      }
    }
  }
}
verdict [expr {![llength $wrong_side]}] "pins on their sides ([llength $wrong_side] wrong: [lrange $wrong_side 0 9])"
verdict [expr {![llength $wrong_layer]}] "pins on M2 to M7 ([llength $wrong_layer] wrong: [lrange $wrong_layer 0 9])"
verdict [expr {![llength $behind_macro]}] "no M4 pin behind a macro ([llength $behind_macro] found: [lrange $behind_macro 0 9])"

# ROUTING LAYERS
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing up to $::env(MAX_ROUTING_LAYER)"
verdict [expr {$::env(MIN_CLK_ROUTING_LAYER) in {M2 M3 M4 M5 M6 M7}}] "clock routing from $::env(MIN_CLK_ROUTING_LAYER)"
set upper_signal 0
set upper_power {M8 0 M9 0}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        if {$supply} {
          dict incr upper_power $layer
        } else {
          incr upper_signal
        }
      }
    }
  }
}
verdict [expr {$upper_signal == 0}] "no signal wiring on M8 or M9"
verdict [expr {[dict get $upper_power M8] > 0 && [dict get $upper_power M9] > 0}] "power mesh on M8 ([dict get $upper_power M8]) and M9 ([dict get $upper_power M9])"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unconnected]}] "every supply pin connected ([llength $unconnected] open: [lrange $unconnected 0 4])"
foreach net {VDD VSS} {
  set grid_args [expr {$stage ne "3_3_place_gp" ? {} : {-floorplanning}}]
  verdict [expr {![catch {check_power_grid -net $net {*}$grid_args} message]}] "power grid of $net connected"
}

# CONSTRAINTS
# The reset synchronizers' first stages are timed by set_max_delay alone, which the timer's own check counts as
# unconstrained. They are named below and excused; every other endpoint must be constrained.
set kept [lrange [split [exec grep ^kept $::env(REPORTS_DIR)/scan_replace.txt]] 1 end]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [split [string trim [sta::redirect_string_end]] "\n"]
set excused {}
set problems {}
foreach line $findings {
  set item [string trim $line]
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $item]} {
    continue
  }
  if {[string index $line 0] eq " " && [file dirname $item] in $kept} {
    lappend excused $item
  } elseif {$item ne ""} {
    lappend problems $item
  }
}
verdict [expr {![llength $problems]}] "timing checks complete ([llength $problems] findings: [lrange $problems 0 5]; excused: $excused)"
set unmatched {}
foreach log [glob -nocomplain $::env(LOG_DIR)/1_synth.log $::env(LOG_DIR)/2_1_floorplan.log $::env(LOG_DIR)/3_*.log] {
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {WARNING STA-[0-9]+\] ((port|pin|instance|net|clock|library|cell) '[^']*' not found|no valid objects)} $line]} {
      lappend unmatched "[file tail $log]: $line"
    }
  }
  close $stream
}
verdict [expr {![llength $unmatched]}] "every constraint matches ([llength $unmatched] unmatched: [lrange $unmatched 0 2])"

# SCAN CHAINS
set register_flops {}
foreach cell [all_registers -clock axil_clk -cells] {
  dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
}
proc follow {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set end ""
  while {$net ne "NULL"} {
    set next [follow $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $stitched [$object getName]]} {
      lappend chain_faults "chain $chain loops"
      break
    }
    dict set stitched [$object getName] $chain
    incr length
    dict set domains [expr {[dict exists $register_flops [$object getName]] ? "axil_clk" : "clk"}] 1
    if {[$object getName] in $kept} {
      lappend chain_faults "chain $chain holds the synchronizer flop [$object getName]"
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  set expected [expr {$chain == 15 ? "axil_clk" : "clk"}]
  if {[dict keys $domains] ne $expected} {
    lappend chain_faults "chain $chain clocked by [dict keys $domains]"
  }
  lappend lengths $length
}
verdict [expr {![llength $chain_faults]}] "16 chains from scan_in to scan_out, one domain each ([lrange $chain_faults 0 4])"

set core_lengths [lrange $lengths 0 14]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 15.0}]
verdict [expr {$mean > 0 && ($longest - $shortest) <= 0.05 * $mean}] "clk chains balanced within 5% ($shortest to $longest)"
verdict [expr {[lindex $lengths 15] <= 1.05 * $longest}] "axil_clk chain of [lindex $lengths 15] no longer than the others"

set loose 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $stitched [$inst getName]]} {
    incr loose
  }
  if {[string match DFF* $master] && [$inst getName] ni $kept} {
    lappend plain [$inst getName]
  }
}
verdict [expr {$loose == 0}] "every scan flop on a chain ($loose loose)"
verdict [expr {![llength $plain]}] "only the reset synchronizers stay without scan ([llength $plain] others: [lrange $plain 0 4])"
puts "Chain lengths: $lengths"

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
