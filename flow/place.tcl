# ROUGH PLACEMENT FOR THE CHAINS
# Every pin is placed at the floorplan, so the flow skips this step. The chains are stitched by location, so the
# cells get a quick placement without timing first.
if {![all_pins_placed] || [llength [get_cells -hier *]] == 0} {
  utl::error FLW 910 "pins must be placed before the chains are stitched"
}
global_placement -skip_io -density [place_density_with_lb_addon]
source flow/scan_chains.tcl
