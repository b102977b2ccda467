# Sourced by scripts/scan_netlist.tcl after the trace, so the expected lengths are those of the intact chains.
# The shift check must fail chain 4 as broken, chain 11 as too short and chain 15 on its polarity.
set block [ord::get_db_block]

# CHAIN 4 CUT OPEN
set flops [dict get $chains 4]
set middle [lindex $flops [expr {[llength $flops] / 2}]]
[$middle findITerm SI] disconnect

# CHAIN 11 SHORTENED
set flops [dict get $chains 11]
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set scan_input [$middle findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm "scan_in\[11\]"] getNet]

# CHAIN 15 INVERTED
set flop [lindex [dict get $chains 15] 40]
set scan_input [$flop findITerm SI]
set net [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_fault_inverter]
set inverted [odb::dbNet_create $block scan_fault_inverted]
$scan_input disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$scan_input connect $inverted
