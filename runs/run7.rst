=======================================================
run7: the frozen outline, port buffers at their pins
=======================================================

run7 is the first layout with every fix since run4: 0a5e22e's synthesis (kept from run6's build folder by
its stage key), the outline frozen with the RTL (f7f093c: core 217.296 x 135.810 um), port buffers at their
pins (24cce54 with f2e55ce), the tree's late-leaf step of 2a87964 and leaf buffers among their sinks
(6098e27). A clone of main ran ``make place NUM_CORES=4`` and then the tree and global routing.

Placement
=========

The first placement, at f7f093c, left every port buffer where the placer had put it: the new step read the
supply nets too, whose one port (VSS) won, so ``ant_in_data[8]``'s buffer stood 177 um from its pin. Its
figures (setup -2.8 ps, 80,192 cells, 11,697.1 um2) are not those of the intended placement. f2e55ce reads
signal nets only, and the placement was built again.

.. list-table::
   :header-rows: 1

   * - figure
     - run6 (run5's placement)
     - run7
   * - core
     - 217.728 x 136.080 um
     - 217.296 x 135.810 um (frozen)
   * - farthest input buffer from its pin
     - 
     - 22.7 um (run4: 200.1 um)
   * - setup at SS, placed (TNS)
     - -4.8 ps (-0.015 ns)
     - -2.9 ps (-0.003 ns)
   * - cells, placed
     - 79,963
     - 80,475
   * - cell area, placed
     - 11,668.6 um2
     - 11,779.7 um2
   * - utilization of the free area
     - 50.9%
     - 51.7%

The tree step then moved 21 leaf buffers among their sinks (6098e27).

Clock trees (33 minutes)
========================

21 leaf buffers moved among their sinks, and the late-leaf step of 2a87964 fed seven leaves under
``clknet_5_10__f_clk_regs`` from the net above it (run6: five), two of them with a macro clock buffer::

    [INFO FLW-0934] leaf clknet_leaf_67_clk_regs: 5 port registers, at worst 50.9 -> 8.4 ps from the mean, its buffer clkbuf_leaf_67_clk_regs and 1 macro clock buffer(s) now fed ahead of clkbuf_5_10__f_clk_regs

17 clock gates changed, 11 leaf delay buffers went in, and 13 root buffers on ``axil_clk`` brought the
clocks' means within 8.4 ps. Repair met setup (+0.027 ps) and hold to its 10 ps margin (``RSZ-0032``: 3,740
hold buffers; the database holds 6,796 instances named ``hold*``). ``4_clock.txt`` gives ``clk`` a latency of 108.3 to 479.0 ps
at SS, and the earliest sink is a register file's ``rclk`` (``u_seq/u_pstore/g_bank[3]``), some 60 ps ahead
of run6's earliest. That sink has not been looked at yet, and neither has the port skew under the net that
now feeds seven leaves, which in run6 put one register over the limit with five.

Global route (50 minutes, 4 threads)
====================================

No overflow (M2 61.1%, M4 50.9%, M6 35.1% of resources). The slew repair at the 40% margin found 935 pins and
added 835 buffers in 414 nets; timing repair left setup at -3.29 ps (TNS -0.003 ns) and added 10 hold
buffers. The global route is stamped as the first half of the route stage, so ``make signoff`` in the same
checkout goes on with detailed routing.

Detailed routing (stopped)
==========================

Detailed routing started at cdbf819 on 10 threads. Its first pass ended with 21,041 violations after about
40 minutes, and the second was 40% through after another 26 minutes (31 GB) when it was stopped to leave the
machine's memory to run8's routing, which carries every fix of this run and the 1.6:1 die. run7 has no routed
database, so its port-buffer and tree fixes are judged in run8.

The tree database was read once more afterwards. Its clock figures (clock wires on M5, as the tree stage
estimates them) put clk's registers at 321.1 to 448.4 ps at SS (mean 377.1 ps), so the 108 ps of
``4_clock.txt`` was the SRAM ``u_seq/u_pstore/g_bank[3]``, whose clock buffer had joined a net of the upper
tree that fed a clock gate. 6,247 of its buffers were named ``hold*``, 5,322 of them on scan shift hops. Of
its 10,769 hops, 7,260 crossed from one clock leaf to another and carried 5,387 buffers, and the 3,509 hops
within a leaf carried 26. Both findings were fixed for run8 (0894847).
