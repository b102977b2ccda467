# The detailed placer treats every blockage as hard, so the corridor's partial blockage comes off once global
# placement has spread the cells under it. The check holds the corridor to its density instead.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair buffers come without supply connections.
global_connect

# SETUP REPAIR
# Setup is repaired here, at the slow corner with placement wires, so that placed timing shows what the RTL
# allows. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
