# SIZE FROM THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is the one frozen with the RTL: a whole number of rows high and of sites wide. The margin of 2.16 um
# (8 rows, 40 sites) keeps rows, sites and the M4 tracks in phase with the die origin.
set width $::env(MUD_CORE_WIDTH)
set height $::env(MUD_CORE_HEIGHT)
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.3f" $width]
puts $report [format "core_height_um %.3f" $height]
puts $report [format "core_area_um2 %.1f" [expr {$width * $height}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "aspect %.3f" [expr {$width / $height}]]
close $report
puts "Outline: cells $cell_area um2, macros $macro_area um2, core $width x $height um, die $::env(DIE_AREA)"
