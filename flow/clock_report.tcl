# CLOCK SKEW AND INSERTION DELAY
# Latency and skew at the register clock pins, for every clock (clk and axil_clk) and every loaded corner.
# The commands run without -clocks, which stops them in this OpenROAD build ("can't read clks").
set report_file $::env(REPORTS_DIR)/4_clock.txt
report_clock_latency -digits 1 > $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
puts [exec cat $report_file]

# CLOCK FIGURES BY SINK KIND, AND HOLD BUFFERS BY PATH CLASS
# report_clock_latency mixes registers, clock gates and macros. This report gives each clock's insertion delay
# (mean of the early and late arrival of the active edge) at each corner, for registers, clock-gate clock pins and
# macro clock pins apart, and counts the hold buffers by the class of path that they sit on (flow/clock_figures.tcl).
source flow/clock_figures.tcl
mud_clock_figures $::env(REPORTS_DIR)/4_clock_figures.txt
