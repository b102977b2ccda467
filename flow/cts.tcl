# CLOCK WIRES
# The platform estimates clock wires at the stack's mean resistance, almost three times that of M5, where the
# trunks run. The tree is built for M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a tree of their own and clocks them well ahead of the registers around them.
# Their clock pins come off the net here and join the register tree's leaves once it is built.
global mud_macro_clock_pins
set mud_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend mud_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $mud_macro_clock_pins] macro clock pins taken off the clock nets"
