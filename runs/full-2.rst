===================================================
full-2: first whole pass to the GDS and sign-off
===================================================

``make signoff NUM_CORES=8`` in a clean checkout of a79f516 (RTL at ecd6a9d). Synthesis and placement are
those of full-1 (80,099 synthesized and 79,259 placed cells, setup -6.8 ps after placement).

Clock trees
===========

The builder split ``clk`` into a tree for the 104 clock gates and one for the 3,657 free registers, gave each
gate its own subtree, and balanced them with 45 delay buffers. The twelve macro clock pins were joined to
register leaves 0.1 to 7.2 um away. ``4_clock.txt`` (RVT buffers, both corners) gave:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay (fast min to slow max)
     - skew
   * - ``clk``
     - 190.8 to 602.0 ps
     - 411.2 ps (clock gate pins included)
   * - ``axil_clk``
     - 63.1 to 143.4 ps
     - 80.3 ps

At the slow corner the core registers sat 420 to 530 ps after the port and the register clock's about 330 ps
earlier, so every path between the clocks carried that skew::

    u_regs/prb_out_count[22]$_SDFF_PP0_/D   -9.72 (VIOLATED)   setup, launched on clk, captured on axil_clk

Repair on the built tree took setup from -60 ps over 995 endpoints to -3.1 ps (one endpoint). Hold repair
inserted 5,274 buffers and stopped with 15,092 endpoints found and -75 ps left (RSZ-0064), mostly on scan
shift paths between registers of different gated branches and on port paths.

Global route
============

No overflow on any layer (M2 52.8%, M3 34.3%, M4 37.4%, M5 7.2%, M6 25.6%, M7 0.5% of the resources).
Repair with routed wires took setup to -50.2 ps on ``u_seq/u_pivot/product[0][100]`` (four endpoints, -92 ps
in all), and hold repair needed 1,035 more buffers to meet its 10 ps margin. The repair took 53 minutes. No antenna
violations were found. The design area was 18,094 um2 (61%).

Clock tree from LVT buffers, variant cts2
=========================================

While full-2 routed, its placement was taken through the clock tree and global route again with the flow of
046e789: LVT tree buffers, and buffers at the root of ``axil_clk`` that bring its registers' mean arrival to
the core clock's. The flow's log gave::

    [INFO FLW-0923] clk arrives 274.9 ps after axil_clk at the slow corner

and 14 root buffers left the core clock 26.9 ps early against ``axil_clk``. The stage count was then made to
converge one buffer at a time, and the committed flow repeated the clock tree stage (variant cts3)::

    [INFO FLW-0924] 13 buffers at the root of axil_clk, about 20.0 ps each; clk now arrives -4.7 ps after it

with the same repair results as cts2 (setup -5.5 ps at one endpoint). The run was stopped before detailed routing, because two detailed routes at
once would not fit in memory.

.. list-table::
   :header-rows: 1

   * - figure
     - full-2 (RVT tree)
     - cts2 (LVT tree, balanced clocks)
   * - setup after the tree's repair
     - -3.1 ps, 1 endpoint
     - -5.5 ps, 1 endpoint
   * - hold left by the tree's repair (10 ps margin)
     - -75 ps, -15.2 ns in all
     - -21 ps, -0.21 ns in all
   * - setup after global route and repair
     - -50.2 ps, 4 endpoints
     - -12.2 ps, 2 endpoints
   * - hold buffers added at global route
     - 1,035 (repair 53 minutes)
     - 559 (repair 38 minutes)
   * - cells, design area
     - 90,874, 18,094 um2
     - 89,146, 17,965 um2
   * - overflow
     - 0
     - 0

The next full run takes this tree.

Port registers against the mean arrival
=======================================

Sign-off's clock check holds the registers on port paths near their clock's mean arrival, and the port
budgets count from that mean. On the cts3 tree (clock wires at M5's resistance, both corners, each register's
latency midway between early and late, as the sign-off library measures it) the 1,542 registers on port
paths stood:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean
     - within 30 ps
     - 30 to 50 ps
     - over 50 ps
     - worst
   * - ``clk``, slow
     - 380.8 ps
     - 903
     - 371
     - 192
     - +82.9 ps, ``u_ingest/g_slot[3].slot_tag[4]``
   * - ``clk``, fast
     - 222.7 ps
     - 1,374
     - 92
     - 0
     - +48.2 ps, same register
   * - ``axil_clk``, both
     - 388.0 and 233.4 ps
     - 67
     - 0
     - 0
     - -1.8 ps

The late ones sit behind clock gates whose subtrees are deeper than the free registers' tree (the six ingest
slot gates, the antenna stage gates). These registers also draw most of the hold buffers on the input ports,
whose minimum delay counts from the mean. The next fix takes each such gate's clock from a higher net of the
tree after the tree is built, so that its registers arrive at the mean, ahead of timing repair.

Detailed routing
================

The first pass of detailed routing (8 threads, 62 minutes) ended with 25,766 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
    Short                0      1   2727     94    483     10    294
    eolKeepOut           0      0   7980      0    793      0    477
    Recheck             27      0   4469      0   2752      0    616

Global routing had used 53% of M2's resources and 7% of M5's under the platform's flat 25% adjustment. On the
cts2 database, global routing with ``flow/global_route.tcl`` (M2 50%, M3 and M4 35%, M5 to M7 20%) gave:

.. list-table::
   :header-rows: 1

   * - layer
     - wire demand, flat 25%
     - wire demand, per layer
   * - M2
     - 345,968
     - 259,686
   * - M3
     - 306,402
     - 283,151
   * - M4
     - 258,622
     - 262,932
   * - M5
     - 49,355
     - 80,812
   * - M6
     - 128,072
     - 207,654
   * - overflow
     - 0
     - 0

The second pass of full-2 took 78 minutes and left 3,181 violations (1,164 end-of-line keep-out and 141
shorts on M2, 436 spacing on M3). The run was stopped in its third pass, so full-2 has no GDS and no sign-off
run. At this rate a detailed route of this design takes two to three hours on 8 threads.
