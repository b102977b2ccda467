# ECO ON THE ROUTED DATABASE
# Timing is read with extracted parasitics at both corners (flow/eco_extract.tcl). Gated clock branches that
# routing has left over 10 ps from the free registers take another flavour. Where slew, capacitance,
# setup or hold misses, the design is repaired by sizing and buffering; cells that are not new or resized are
# locked while the new ones are legalized, and only the nets of new and resized cells are routed again. The
# result is 5_route.odb, which the final stage takes; with nothing to repair it is the routed database unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set block [ord::get_db_block]
source flow/clock_figures.tcl

# The timing is updated by the slack queries ahead of the slew and capacitance counts. (A fanout count crashed
# OpenSTA here, in CheckFanouts, with the SPEF read; sign-off's fanout items pass.)
proc mud_eco_report {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "%s: worst setup slack %.1f ps (%d endpoints), worst hold slack %.1f ps (%d endpoints),\
 %d slew and %d capacitance violations" $label $setup $setup_count $hold $hold_count $slews $caps]
  return [list $setup $hold [expr {$slews + $caps}]]
}

lassign [mud_eco_report "routed"] setup hold electrical

# VT SWAP ON THE FAILING PATHS
# A cell's faster flavour (R to L, L to SL) has the same size and pins, so the routed wires stand unchanged and
# the extracted parasitics still hold. On each path whose setup slack is under the target of 2 ps, the cell
# whose arc takes longest is swapped, and the timing is read again, until no path misses or none has a cell left to
# swap; where none is left, the capturing register is. A swap that adds a slew violation, or puts a hold path
# below zero, is taken back and not tried again.
set setup_target_ps 2.0
proc mud_slowest_cell {path_end frozen} {
  # The data path's cell with the longest arc that has a faster flavour; registers are not taken here.
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lassign $previous previous_cell previous_arrival
      set name [get_full_name $cell]
      if {$cell eq $previous_cell && ![dict exists $frozen $name] && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential]
          && [::mud_figures::flavour_master [get_property $cell ref_name] faster] ne "" && $arrival - $previous_arrival > $best_delay} {
        set best $cell
        set best_delay [expr {$arrival - $previous_arrival}]
      }
    }
    set previous [list $cell $arrival]
  }
  if {$best eq ""} {
    # With no such cell left on the path, the capturing register's faster flavour sets up sooner.
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    if {![dict exists $frozen [get_full_name $cell]] && [::mud_figures::flavour_master [get_property $cell ref_name] faster] ne ""} {
      set best $cell
    }
  }
  return $best
}
proc mud_vt_swap {target_ps} {
  set swaps {}
  set frozen [dict create]
  for {set round 0} {$round < 100} {incr round} {
    # Each path's cell is chosen before any swap: a swap leaves the path objects stale, and OpenSTA aborts on
    # a stale path's points.
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $target_ps -group_path_count 200 \
                        -endpoint_path_count 1] {
      set cell [mud_slowest_cell $path_end $frozen]
      if {$cell ne "" && [get_full_name $cell] ni [lmap entry $candidates {lindex $entry 1}]} {
        lappend candidates [list $cell [get_full_name $cell]]
      }
    }
    set round_swaps [dict create]
    set rejected 0
    foreach entry $candidates {
      lassign $entry cell name
      set master [get_property $cell ref_name]
      set slews [sta::max_slew_violation_count]
      replace_cell $cell [lindex [get_lib_cells */[[::mud_figures::flavour_master $master faster] getName]] 0]
      if {[sta::max_slew_violation_count] > $slews} {
        # The faster flavour's larger input pins slowed an edge past its limit.
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict set frozen $name 1
        incr rejected
        continue
      }
      dict set round_swaps $name [list $cell $master]
    }
    if {[dict size $round_swaps] == 0} {
      if {$rejected} {
        continue
      }
      break
    }
    if {[worst_slack -min] < 0} {
      # Take back this round's swaps on the failing hold paths.
      set undo {}
      foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
          set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
          if {[dict exists $round_swaps $name] && $name ni $undo} {
            lappend undo $name
          }
        }
      }
      foreach name $undo {
        lassign [dict get $round_swaps $name] cell master
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict unset round_swaps $name
        dict set frozen $name 1
      }
    }
    dict for {name entry} $round_swaps {
      lappend swaps $name
    }
  }
  return [lsort -unique $swaps]
}
# GATED BRANCHES ON THE EXTRACTED WIRES
# Routing moved the gates' registers -4.7 to +11.1 ps against the free ones from the tree stage (rel4, mean
# +3.1), so a gate still over gate_limit_ps from the free registers' mean at SS takes the faster (if late) or
# slower (if early) flavour on itself and on every buffer down to its registers: same footprints, no wire changed.
# A gate is kept so only when it comes nearer the mean and the worst hold slack stays at or above zero.
set gate_limit_ps 10.0
# Every register's latency is read again after each gate's swap, not only the swapped gate's: a walk down one
# gate's subtree stops on a subtree buffer without a load, as rel6's routed database holds.
proc mud_gate_trim {limit_ps} {
  set block [ord::get_db_block]
  set swaps {}
  dict for {name offset} [::mud_figures::gate_offsets [::mud_figures::clk_arrivals slow]] {
    if {abs($offset) <= $limit_ps} {
      continue
    }
    set gate [$block findInst $name]
    set hold [worst_slack -min]
    set changed {}
    foreach cell_name [::mud_figures::gate_cells $gate] {
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      set other [expr {$offset > 0 ? [::mud_figures::flavour_master $master faster] : [::mud_figures::flavour_master $master slower]}]
      if {$other ne ""} {
        replace_cell $cell [lindex [get_lib_cells */[$other getName]] 0]
        lappend changed [list $cell $cell_name $master]
      }
    }
    set now [dict get [::mud_figures::gate_offsets [::mud_figures::clk_arrivals slow]] $name]
    set kept [expr {[llength $changed] && abs($now) < abs($offset) && [worst_slack -min] >= min($hold, 0.0)}]
    utl::info FLW 986 [format "gate %s %+.1f ps from the free mean: %d cells to the %s flavour give %+.1f ps, %s" \
      $name $offset [llength $changed] [expr {$offset > 0 ? "faster" : "slower"}] $now [expr {$kept ? "kept" : "taken back"}]]
    foreach entry $changed {
      lassign $entry cell cell_name master
      if {$kept} {
        lappend swaps $cell_name
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  set values [dict values [::mud_figures::gate_offsets [::mud_figures::clk_arrivals slow]]]
  utl::info FLW 987 [format "gates %+.1f to %+.1f ps from the free mean after %d flavour swaps on gated branches" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $swaps]]
  return $swaps
}
set vt_swaps {}

# VT SWAPS ON SLEW AND HOLD
# Routing an ECO's new cells on this block took hours: in run4 the router stopped with DRT-1231 on untouched
# pins twice, each time after a full pass over the die. Slew and hold are mended first without a new wire where
# a flavour serves. A pin over its slew limit gets its driver's faster flavour, and a hold path a slower flavour
# on one of its cells while setup keeps the target; a swap that helps nothing is taken back.
proc mud_slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc mud_slew_swap {setup_target_ps} {
  set swaps {}
  foreach pin_name [mud_slew_pins] {
    utl::info FLW 947 "slew over its limit at $pin_name"
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[::mud_figures::flavour_master $master faster] eq ""} {
        continue
      }
      set slews [sta::max_slew_violation_count]
      set hold [worst_slack -min]
      replace_cell $cell [lindex [get_lib_cells */[[::mud_figures::flavour_master $master faster] getName]] 0]
      if {[sta::max_slew_violation_count] >= $slews || [worst_slack -min] < min($hold, 0.0)} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend swaps [get_full_name $cell]
    }
  }
  return $swaps
}
proc mud_hold_swap {setup_target_ps} {
  set swaps {}
  set tried [dict create]
  for {set round 0} {$round < 50 && [worst_slack -min] < 0} {incr round} {
    # The failing paths' cells are read before any swap, as in mud_vt_swap.
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $tried $name] && $name ni [lmap entry $candidates {lindex $entry 1}]} {
          lappend candidates [list $cell $name]
        }
      }
    }
    set changed 0
    foreach entry $candidates {
      lassign $entry cell name
      dict set tried $name 1
      set master [get_property $cell ref_name]
      if {[::mud_figures::flavour_master $master slower] eq ""} {
        continue
      }
      set hold [worst_slack -min]
      set slews [sta::max_slew_violation_count]
      replace_cell $cell [lindex [get_lib_cells */[[::mud_figures::flavour_master $master slower] getName]] 0]
      if {[worst_slack -max] < min($setup_target_ps, 0.0) || [sta::max_slew_violation_count] > $slews
          || [worst_slack -min] <= $hold} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend swaps $name
      set changed 1
      break
    }
    if {!$changed} {
      break
    }
  }
  return $swaps
}
# One step: its swaps join vt_swaps, and the timing is read again.
proc mud_eco_step {label command} {
  upvar 1 vt_swaps vt_swaps
  set swaps [uplevel 1 $command]
  lappend vt_swaps {*}$swaps
  return [mud_eco_report "after [llength $swaps] $label"]
}
lassign [mud_eco_step "flavour swaps on gated branches" {mud_gate_trim $gate_limit_ps}] setup hold electrical
if {$setup < 0} {
  lassign [mud_eco_step "Vt swaps on setup paths" {mud_vt_swap $setup_target_ps}] setup hold electrical
}
if {$electrical > 0} {
  lassign [mud_eco_step "faster drivers on slews" {mud_slew_swap $setup_target_ps}] setup hold electrical
}
if {$hold < 0} {
  lassign [mud_eco_step "slower cells on hold paths" {mud_hold_swap $setup_target_ps}] setup hold electrical
}
set clean [expr {$setup >= 0 && $hold >= 0 && $electrical == 0}]
set new_cells [expr {![info exists ::env(MUD_ECO_NEW_CELLS)] || $::env(MUD_ECO_NEW_CELLS)}]
if {!$clean && !$new_cells} {
  utl::warn FLW 948 [format "ECO_NEW_CELLS=0: setup %.1f ps, hold %.1f ps and %d slew or capacitance violations are left" \
    $setup $hold $electrical]
}
if {$clean || !$new_cells} {
  if {[llength $vt_swaps] == 0} {
    utl::info FLW 941 "no cell changed; the routed database is taken unchanged"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  } else {
    utl::info FLW 945 "[llength [lsort -unique $vt_swaps]] cells swapped to another flavour; no wire changed"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# CELLS BEFORE, WITHOUT THE FILLERS
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew and capacitance first (run3's routed wires left 220 slews over the limit, on port buffers and the antenna
# bus), then setup and hold. Pin swaps and buffer removal are left out: they change the nets of cells that keep
# their name and size. Timing here equals sign-off's (run3: setup -8.2 ps at 4 endpoints, hold +0.5 ps, 220
# slews, as sign-off read them), so hold is repaired to a margin of 3 ps, not the flow's 10, which on run3 would
# have added 472 buffers where sign-off found no miss.
set hold_margin_ps 3.0
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {$electrical > 0} {
  repair_design -verbose
}
if {$setup < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# LEGALIZE THE NEW AND RESIZED CELLS
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name master} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed} {
  utl::error FLW 943 "$removed cells were removed by the repair, whose nets this script does not track"
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE THE CHANGED NETS AGAIN
# The signal nets of cells within 0.5 um and a row of a new or resized cell are routed again too, against
# DRT-1231 (a pin without access point) on untouched cells. In run4 the pin that stopped the router lay
# outside that window and the retry below got past it, so the window is a precaution, not a proven cure.
set nets {}
proc mud_add_nets {inst nets_name kinds} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in $kinds} {
      dict set nets [$net getName] $net
    }
  }
}
set margin_x [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set margin_y [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set areas {}
foreach inst $changed {
  mud_add_nets $inst nets {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      mud_add_nets $inst nets {SIGNAL SCAN RESET TIEOFF}
      incr neighbours
      break
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 942 [format "%d cells new or resized, %d beside them, %d nets routed again" [llength $changed] \
  $neighbours [dict size $nets]]
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# A pin that is still left without an access point has its net's wires removed, and the routing is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  foreach {match pin} $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for $pin after DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 946 "routing again without the wires of [$net getName] ($pin had no access point)"
  }
}
if {![design_is_routed]} {
  utl::error FLW 944 "the ECO left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# TIMING AFTER, AN INDICATION ONLY
# Global-route estimates take the place of the SPEF on every net here; the final stage extracts the result.
estimate_parasitics -global_routing
mud_eco_report "after the ECO (estimated)"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
