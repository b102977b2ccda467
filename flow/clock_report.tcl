# CLOCK SKEW AND INSERTION DELAY
# Latency and skew at the register clock pins, for every clock (clk and axil_clk) and every loaded corner.
# The commands run without -clocks, which stops them in this OpenROAD build ("can't read clks").
set report_file $::env(REPORTS_DIR)/4_clock.txt
report_clock_latency -digits 1 > $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
puts [exec cat $report_file]
