# CLOCK SKEW AND INSERTION DELAY
# Latency and skew at the register clock pins, per clock and at every loaded corner.
set report_file $::env(REPORTS_DIR)/4_clock.txt
report_clock_latency -clocks [get_clocks {clk axil_clk}] -digits 1 > $report_file
report_clock_skew -setup -clocks [get_clocks {clk axil_clk}] -digits 1 >> $report_file
report_clock_skew -hold -clocks [get_clocks {clk axil_clk}] -digits 1 >> $report_file
puts [exec cat $report_file]
