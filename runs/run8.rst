=====================================================================
run8: the 1.6:1 die, scan chains in leaf order
=====================================================================

run8 is the first layout on the 1.6:1 die (ad4b254: 222.912 x 139.320 um, core 218.592 x 135.000 um), with
every fix that run3 to run7 called for: port buffers at their pins (24cce54, f2e55ce), leaf buffers among
their sinks (6098e27), the late-leaf step judged on every port register under the net that it loads, SRAM
clock buffers on register leaves, the scan chains put in clock-leaf order after the tree (0894847), and hold
repaired to 15 ps after global routing. The synthesis is 0a5e22e's, copied with its stage stamp from run7's
build folder. A clone of main ran ``make place NUM_CORES=4`` at ad4b254 and then ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` at a36ece4, which kept synthesis, floorplan and placement by their stage keys and
built everything from the tree on.

Floorplan and placement
=======================

The floorplan check passes on the placed database with the die at 1.6000 and its bad case fails on the old
die::

    PASS die 222.912 x 139.320 um, aspect 1.6000 (core 218.592 x 135.000 um, 1.619)
    FAIL die 221.616 x 140.130 um, aspect 1.5815 (core 218.592 x 101.250 um, 2.159)

``make power-sources`` on the new floorplan wrote ``signoff/power_sources.toml`` unchanged: the straps and
the bump landings stay where they were.

.. list-table::
   :header-rows: 1

   * - figure
     - run7
     - run8
   * - die
     - 221.616 x 140.130 um (1.58:1)
     - 222.912 x 139.320 um (1.60:1)
   * - setup at SS, placed (TNS)
     - -2.9 ps (-0.003 ns)
     - -8.8 ps (-0.023 ns)
   * - cells, placed
     - 80,475
     - 80,452
   * - cell area, placed
     - 11,779.7 um2
     - 11,777.8 um2
   * - utilization of the free area
     - 51.7%
     - 51.7%

Clock trees
===========

Every SRAM clock buffer now joins a register leaf (``u_seq/u_pstore/g_bank[3]`` beside
``clknet_leaf_158_clk_regs``, where run7 put it on a net that fed a clock gate). No leaf had port registers
more than 35 ps late, so the late-leaf step moved nothing. 109 leaf delay buffers went ahead of early antenna
leaves, and 63 clock gates changed. The scan chains were then put in leaf order::

    [INFO FLW-0963] scan chains in clock-leaf order: 7227 of 10769 hops crossed leaves, now 1136; 7258 scan
    inputs moved, 13 buffers of old hops removed; chain lengths 707 708 708 708 708 707 708 708 708 708 707
    708 708 708 708 168

Repair met setup (+0.014 ps) and hold to its 10 ps margin. The tree stage's clock figures
(``4_clock_figures.txt``, placement estimates with clock wires on M5) against run7's tree:

.. list-table::
   :header-rows: 1

   * - figure, SS unless named
     - run7
     - run8
   * - clk registers: min, mean, max
     - 321.1, 377.1, 448.4 ps
     - 332.8, 379.7, 459.4 ps
   * - clk registers at FF: min, mean, max
     - 183.1, 220.1, 260.9 ps
     - 191.6, 222.0, 266.2 ps
   * - clk clock-gate pins: min, mean, max
     - 134.5, 303.2, 371.5 ps
     - 131.9, 306.0, 382.5 ps
   * - clk macro pins: min, mean, max
     - 201.2, 375.7, 416.6 ps
     - 412.8, 417.3, 424.9 ps
   * - axil_clk registers: min, max
     - 386.7, 389.1 ps
     - 387.2, 389.8 ps
   * - hold buffers (share of the cells)
     - 6,247 (7.0%)
     - 1,196 (1.4%)
   * - on scan shift hops, functional paths, input ports
     - 5,322, 44, 881
     - 373, 39, 784

The run7 column was read afterwards from run7's tree database (``4_cts.odb``) by the same procedure.

Global route
============

No overflow (M2 63.0%, M4 53.8%, M5 17.4%, M6 38.1% of resources). The slew repair at the 40% margin found
1,327 pins and added 1,281 buffers in 650 nets (run7: 935 and 835). Timing repair met setup on its own
estimate (+0.036 ps), and took hold to the new 15 ps margin with 412 buffers on 1,366 endpoints. Read again
after the last incremental route, the stage's report gives setup -9.99 ps (TNS -0.048 ns) at SS. Pin access
took 8 minutes, the slew repair 16 and the timing repair 24.

Detailed routing and ECO
========================

Detailed routing took 2 h 06 min on 12 threads with a peak of 35 GB, and its violations fell from 22,326 after
the first pass to 2,512, 1,467 and on to 0. The ECO, which swaps Vt only (``ECO_NEW_CELLS=0``), read the
extracted routed database at 24.5 ps short of setup on 14 endpoints and met it with 23 swaps to a faster Vt:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, extracted
     - after the ECO
   * - setup at SS
     - -24.5 ps (14 endpoints)
     - +2.0 ps
   * - hold at FF
     - +5.1 ps
     - +5.1 ps
   * - slew and capacitance violations
     - 0, 0
     - 0, 0

These are the ECO's own figures, not sign-off's.

End of the run
==============

The run was in its final stage (the final report written, the GDS merge running) when the machine was
replaced, and its build folder went with it. Sign-off did not run, so run8 has no sign-off figure. run9
repeats it from the same stage inputs.
