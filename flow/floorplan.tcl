# ORFS sources this inside a procedure; the pin procedure below shares the die size.
global die_right die_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

set site 0.054
set m4_pitch 0.048
set halo 2.0
set channel 12.96            ;# between the two macros of a pair, pins facing each other
set control_band 20.0        ;# rows between the P store and the north edge

# Macro origins go on the site grid in x, and on the M4 pitch in y so that every macro pin sits on an M4 track.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# CHANNEL BANKS
# Flush with the north-west corner, the pair facing each other across the ingest channel.
lassign [macros_of fakeram_256x128] bank0 bank1
set bank_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank0 getMaster] getHeight] / double($dbu)}]
set bank_y [snap [expr {$core_top - $bank_height}] $m4_pitch]
put_macro $bank0 $core_left $bank_y MY
set bank1_x [expr {$core_left + ceil(($bank_width + $channel) / $site) * $site}]
put_macro $bank1 $bank1_x $bank_y R0
set west_end [expr {$bank1_x + $bank_width + $halo}]

# OUTPUT BANKS
# Flush with the north-east corner, facing each other across the packer channel.
lassign [macros_of fakeram_256x64] output0 output1
set output_width [expr {[[$output0 getMaster] getWidth] / double($dbu)}]
set output_height [expr {[[$output0 getMaster] getHeight] / double($dbu)}]
set output_y [snap [expr {$core_top - $output_height}] $m4_pitch]
set output1_x [expr {$core_left + [snap [expr {$core_right - $output_width - $core_left}] $site]}]
set output0_x [expr {$core_left + [snap [expr {$output1_x - $channel - $output_width - $core_left}] $site]}]
put_macro $output1 $output1_x $output_y R0
put_macro $output0 $output0_x $output_y MY
set east_end [expr {$output0_x - $halo}]

# P STORE
# Two pairs under the control band, one above each lane, each pair beside the bank next to it so that no
# narrow row segment is left between halos. The pivot unit takes the gap between the pairs.
set pstore [macros_of fakeregfile_64x64]
set pstore_width [expr {[[[lindex $pstore 0] getMaster] getWidth] / double($dbu)}]
set pstore_height [expr {[[[lindex $pstore 0] getMaster] getHeight] / double($dbu)}]
set pstore_y [snap [expr {$core_top - $control_band - $pstore_height}] $m4_pitch]
set pair_width [expr {2 * $pstore_width + $channel}]
set left_x [expr {$core_left + ceil(($west_end + $halo - $core_left) / $site) * $site}]
set right_x [expr {$core_left + [snap [expr {$east_end - $halo - $pair_width - $core_left}] $site]}]
lassign $pstore pstore0 pstore1 pstore2 pstore3
put_macro $pstore0 $left_x $pstore_y MY
put_macro $pstore1 [expr {$left_x + ceil(($pstore_width + $channel) / $site) * $site}] $pstore_y R0
put_macro $pstore2 $right_x $pstore_y MY
put_macro $pstore3 [expr {$right_x + ceil(($pstore_width + $channel) / $site) * $site}] $pstore_y R0
set pivot_gap [expr {$right_x - $left_x - $pair_width - 2 * $halo}]
if {$pivot_gap < 14.0} {
  utl::warn FLW 902 [format "gap between the P store pairs is %.1f um, below the 14 um that a tapped row needs" $pivot_gap]
}

# ANTENNA CORRIDOR
# Reserves tracks for the 529-bit bus along the south edge. Cells may still be placed in it, at half density.
set corridor [expr {min($::env(MUD_CORRIDOR), $bank_y - $halo - $core_bottom)}]
if {$corridor < 20.0} {
  utl::warn FLW 903 [format "antenna corridor is only %.1f um high" $corridor]
}
set corridor_top [expr {$core_bottom + $corridor}]
create_blockage -region [list $core_left $core_bottom $core_right $corridor_top] -max_density 50

# PINS
# Slots are spread evenly over the tracks of each layer in a span. West and east edges use the horizontal
# layers M4 and M6, the north edge M5. Where a bank stands at the edge, only M6 is used (no M4 pin behind a macro).
proc tracks {layer low high} {
  set pitch [dict get {M4 0.048 M5 0.048 M6 0.064} $layer]
  set offset [dict get {M4 0.012 M5 0.012 M6 0.016} $layer]
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set found {}
  for {set k $first} {$k <= $last} {incr k} {
    lappend found [list [expr {$offset + $k * $pitch}] $layer]
  }
  return $found
}

proc slots {count layers low high} {
  set all {}
  foreach layer $layers {
    lappend all {*}[tracks $layer $low $high]
  }
  set all [lsort -real -index 0 $all]
  if {[llength $all] < $count} {
    utl::error FLW 904 "$count pins do not fit on $layers between $low and $high um"
  }
  set chosen {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chosen [lindex $all [expr {int(($k + 0.5) * [llength $all] / $count)}]]
  }
  return $chosen
}

proc bus {name width} {
  set bits {}
  for {set k 0} {$k < $width} {incr k} {
    lappend bits "$name\[$k\]"
  }
  return $bits
}

proc place_side {side names chosen} {
  global die_right die_top
  foreach name $names slot $chosen {
    lassign $slot position layer
    set width [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list 0.240 $width] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_right $position] -pin_size [list 0.240 $width] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $position $die_top] -pin_size [list $width 0.240] -force_to_die_boundary }
    }
  }
}

# antenna bus, bit for bit at the same height on both edges
set antenna_in [concat [bus ant_in_data 512] [bus ant_in_tag 16] ant_in_valid]
set antenna_out [concat [bus ant_out_data 512] [bus ant_out_tag 16] ant_out_valid]
set antenna_slots [slots [llength $antenna_in] {M4 M6} [expr {$core_bottom + 0.5}] [expr {$corridor_top - 0.5}]]
place_side west $antenna_in $antenna_slots
place_side east $antenna_out $antenna_slots

# channel stream, behind bank 0
set channel_pins [concat [bus ch_tdata 128] ch_tvalid ch_tlast ch_tready]
place_side west $channel_pins [slots [llength $channel_pins] M6 [expr {$bank_y + 1.0}] [expr {$core_top - 1.0}]]

# filter stream, below output bank 1
set filter_pins [concat [bus flt_tdata 64] flt_tvalid flt_tlast flt_tuser flt_tready]
set filter_top [expr {$output_y - $halo}]
place_side east $filter_pins [slots [llength $filter_pins] M4 [expr {$filter_top - 16.0}] $filter_top]

# register interface, clocks, resets and test, clocks and resets in the centre
set north_pins [concat [bus scan_in 16] \
  [bus axil_awaddr 12] axil_awvalid [bus axil_wdata 32] [bus axil_wstrb 4] axil_wvalid axil_bready \
  [bus axil_araddr 12] axil_arvalid axil_rready \
  clk axil_clk rst_n axil_rst_n test_mode scan_en \
  axil_awready axil_wready [bus axil_bresp 2] axil_bvalid axil_arready [bus axil_rdata 32] [bus axil_rresp 2] \
  axil_rvalid irq [bus scan_out 16]]
place_side north $north_pins [slots [llength $north_pins] M5 $west_end $east_end]

set placed [llength [concat $antenna_in $antenna_out $channel_pins $filter_pins $north_pins]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 905 "placed $placed pins of [llength [$block getBTerms]]"
}

# FREE AREA
set macro_keepout 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}]
    set y0 [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}]
    set x1 [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]
    set macro_keepout [expr {$macro_keepout + ($x1 - $x0) * ($y1 - $y0)}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $macro_keepout}]
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "corridor_um %.2f" $corridor]
puts $report [format "pivot_gap_um %.2f" $pivot_gap]
puts $report [format "free_area_um2 %.1f" $free_area]
puts $report [format "free_utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
close $report
puts [format "Floorplan: corridor %.1f um, free area %.0f um2, cells %.0f um2 (%.1f%% of the free area)" \
  $corridor $free_area $cell_area [expr {100.0 * $cell_area / $free_area}]]
