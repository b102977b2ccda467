# CLOCK POWER OF A TREE-STAGE DATABASE, ESTIMATED FOR THE WORKLOAD
# Sign-off measures clock power at TT with the workload's activity, on the final database only. This estimate
# lets a tree be judged at the tree stage: it reads the database DB with placement wires (clock wires at M5's
# resistance, as flow/cts.tcl builds them), applies the activity file ACT that a sign-off run wrote
# (build/signoff/NAME/activity/activity.tcl, pin names as in that run's netlist), and gives every clock buffer
# below a clock gate its gate's GCLK activity from that file, since the buffers' own names differ from tree to
# tree. It prints the power of the cells that drive clock nets and of the gates, by class:
#   free          a buffer with no gate above it, which toggles on every cycle
#   gated         a buffer below a gate
#   gate          a clock gate
# with -delay for the balance's delay buffers, -builderdelay for the tree builder's and -axil for axil_clk's
# root buffers. Sign-off's clock group also holds the tree builder's dummy loads, which drive no net and are
# left out here: on rel5's final database this estimate read 7.84 mW against sign-off's 8.05, of which the
# 900 dummy loads took 0.25.
#
#   DB=build/flow/results/asap7/mud/base/4_cts.odb ACT=build/signoff/mud/activity/activity.tcl \
#     openroad -no_init -exit scripts/clock_power_estimate.tcl
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [glob $libs/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACT)

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

set cells {}
set counts {}
set sums {}
set total 0.0
set missing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set cell [driver $net]
  if {$cell eq "" || ![regexp {^(BUF|HB|INV|ICG)} [[$cell getMaster] getName]]} {
    continue
  }
  set master [[$cell getMaster] getName]
  # The gate above, through buffers and inverters.
  set gate ""
  if {![string match ICG* $master]} {
    set step $cell
    while {[set up_net [clock_input $step]] ne "NULL" && [set up [driver $up_net]] ne ""} {
      if {[string match ICG* [[$up getMaster] getName]]} {
        set gate $up
        break
      }
      set step $up
    }
  }
  if {$gate ne ""} {
    set key [string map {\\ {} / .} [$gate getName]].GCLK
    if {![info exists ::so::activity($key)]} {
      incr missing
      puts "no activity for $key"
      continue
    }
    foreach pin {A Y} {
      set sta_pin [sta::find_pin "[$cell getName]/$pin"]
      if {$sta_pin ne "NULL" && $sta_pin ne ""} {
        sta::set_power_pin_activity $sta_pin {*}$::so::activity($key)
      }
    }
  }
  set class [expr {[string match ICG* $master] ? "gate" : ($gate ne "" ? "gated" : "free")}]
  foreach {pattern suffix} {*mud_clock_delay* -delay *delaybuf* -builderdelay *axil* -axil} {
    if {[string match $pattern [$cell getName]]} {
      append class $suffix
    }
  }
  lappend cells [list $cell "$class [regsub {_ASAP7_75t_} $master _]"]
}
if {$missing} {
  puts "Error: $missing gated cells without their gate's activity; no estimate"
  exit 1
}
# Power only once every activity is set: each change makes the timer propagate the activities again.
foreach entry $cells {
  lassign $entry cell key
  set power [lindex [sta::instance_power [sta::find_instance [$cell getName]] [sta::cmd_scene]] 3]
  dict incr counts $key
  dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $power}]
  set total [expr {$total + $power}]
}
foreach key [lsort [dict keys $sums]] {
  puts [format "clock power %-32s %5d cells %8.3f mW" $key [dict get $counts $key] [expr {[dict get $sums $key] * 1e3}]]
}
puts [format "clock power total %d cells %.3f mW" [tcl::mathop::+ {*}[dict values $counts]] [expr {$total * 1e3}]]
