source $::env(SCRIPTS_DIR)/load.tcl

# ONE CORNER
# With several corners loaded, write_timing_model gives the fast view the slow corner's clock-to-output, so each
# run loads exactly one.
if {[llength $::env(CORNERS)] != 1} {
  error "flow/views.tcl takes one corner, not '$::env(CORNERS)'"
}
set view [dict get {slow ss fast ff} $::env(CORNERS)]

# DATABASE, PARASITICS AND CONSTRAINTS
# The SDC's port loads are timed wrongly until the parasitics are read again after it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/mud_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
set liberty $::env(MUD_VIEWS)/mud_$view.lib
write_timing_model -library_name mud_$view -cell_name mud $liberty

# SUPPLY PINS
# write_timing_model writes VDD and VSS as plain input pins, which the netlist does not have. They are made the
# view's supply pins at the corner's voltage.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {\n(  nom_voltage\s*:\s*([0-9.]+);\n)} $text -> voltage_line voltage]} {
  error "no nominal voltage in $liberty"
}
set text [string map [list $voltage_line "$voltage_line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set plain "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  if {[string first $plain $text] < 0} {
    error "no plain pin $supply in $liberty"
  }
  set text [string map [list $plain "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n"] $text]
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# ABSTRACT
# The abstract does not depend on the corner, so the slow run writes it. Every layer that the block uses is
# blocked whole, and only the pins stay open.
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(MUD_VIEWS)/mud.lef
}
