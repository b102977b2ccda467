=====================================================================
rel7: ENABLE sampled once, at the take (not signed off)
=====================================================================

rel7 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an empty build folder
(``/var/cache/mud-rel7``, linked as ``build``, not committed). It began at c332b5a, whose RTL change is the
reason for the run: the bank swap now takes a closed batch only while CTRL.ENABLE is 1, and the sequencer starts
every batch that it is given. The first global route stopped with overflow, the clone moved to 4fd1854, whose
one flow change is the layer adjustment below, and the same command kept synthesis, floorplan, placement and the
tree stage by key and built everything from global routing on. Sign-off of ``mud`` then failed on
``equiv``, ``gatesim``, ``rtl``, ``power`` and ``ir``: the tree stage's re-cut of the scan chains had broken
three bits of the antenna bus (below). That is mended at c61af10, and rel8 took the same placement from the tree
stage on; it had not finished at the time of this record. Every figure here is rel7's unless it names another
run.

The change
==========

Before c332b5a, ingest swapped the banks without looking at ENABLE and the sequencer's start looked at it a
second time. With ENABLE 0, a closed batch was therefore taken (STATUS.BUSY 1, INGEST_FULL 0) and then held
without running, and a batch taken at the edge at which ENABLE fell was held the same way. Now
``swap = (close | fill_closed) & engine_free & cfg_enable`` in ``rtl/mud_ingest.sv``, and ``batch_start`` in
``rtl/mud_seq.sv`` no longer reads ``cfg_enable`` (the sequencer's port is gone).

The bench's new run ``+test=enable`` failed on the RTL before c332b5a with 14 errors (STATUS 0x100 where 0x200
is due in all three parts of its first case, batches closed 4 to 6 clk edges after the write taken with
ENABLE 0, and batches closed from -1 to +6 edges held without running for 12,000 cycles), and passes at
c332b5a. Batches that close up to the edge at which the write takes effect are taken and run, and later ones
wait. By hand, with LANES = 4 set in a copy of ``rtl/mud.sv``, it passes too.

The new term brings ``u_regs/cfg_enable`` (``axil_clk``) into ``swap``, which is the enable of the engine-side
clock gate ``u_ingest/u_engine_gate`` and drives the bank state. Its paths on the final database are below.

Synthesis, placement and the tree
=================================

Synthesis gave 81,422 cells (release 1.3's netlist: 81,194). Placement ended at -5.2 ps of setup, -58.4 ps of
TNS, 80,873 cells and 57.71% utilization. The tree stage (``4_1_cts.log``) left the gates -36.5 to +54.8 ps
from the free registers' mean after five rounds of moves up the gates' tree, put two buffers of 22.3 ps at the
free tree's root (rel6: one), gave 129 of 148 gates another flavour on their subtrees and ended at -8.6 to
+7.2 ps after the delay-buffer rounds and the flavour trim, with 1,772 clock cells held in place (rel6: 1,645).
Its clock figures (``4_clock_figures.txt``) at SS: clk registers 362.5 to 406.8 ps (spread 44.3; rel6 34.9),
free registers 363.8 to 406.8 ps.

Hold buffers at the tree stage were 2,681 (rel6: 1,638), 1,454 of them on input ports (rel6: 787): 776 on
``ant_in_data`` and 593 on ``ch_tdata``, up to 7 on one port. The ports' hold budgets count from the reference
register that the constraints take (``u_antenna/out_data[486]`` here). At FF, on the placement estimate with
the tree's wire setting and the SDC's 5% derates, the reference's early arrival is 199.9 ps and
``u_ingest/stage_data[100]``'s late arrival 266.1 ps, and ``ch_tdata[100]`` carries seven hold buffers to it.
The cause of the wider spread against rel6 was not separated further.

Global routing
==============

The first global route stopped with GRT-0116 after 30 extra iterations: 16 gcells over by one track, all
horizontal (M2, M4, M6) and all in the column at x 4.56 to 5.13 um, y 1.1 to 18.8 um, just inside the antenna
bus's pins (437 of its 512 pins lie below y 20 um, on M4 and M6). Within 9 x 20 um there the tree stage had
left 468 input buffers and 533 hold buffers. Three attempts, each on the tree stage's database:

.. list-table::
   :header-rows: 1

   * - global route
     - M2, M4, M6 reduction
     - overflow
   * - rel7 at c332b5a (whole stage)
     - 0.50, 0.35, 0.20
     - 16, stopped
   * - rel7 at a9fa602, not kept (whole stage)
     - 0.50, 0.35, 0.20, and 0.30, 0.20, 0.10 as region adjustments over x 0 to 12, y 0 to 28 um
     - 1,223, stopped by hand (a region adjustment reduces the capacity further, it does not restore it)
   * - trial a (global route alone, 7 threads)
     - 0.50, 0.30, 0.15
     - 0 (M4 51.6%, M6 32.6% used)
   * - trial c (global route alone, 7 threads)
     - 0.50, 0.25, 0.10
     - 0 (M4 45.9%, M6 29.6% used)

4fd1854 takes trial c, for the hold buffers that the repair after global routing adds beside the pins. Its
global route ended without overflow before and after repair (31.8% of the resources used), at setup -2.65 ps
and -10.7 ps of TNS (rel6: -2.4), with 583 hold buffers inserted (rel6: 785).

Detailed routing, ECO and final stage
=====================================

Detailed routing (12 threads) met 22,910, 2,888, 2,025 and 118 violations after its first four passes, and one
after the fifth, which stayed to the 30th: a metal spacing on M2 between ``u_seq/u_pivot/g_scale[4].scale_clk``
and a VDD rail (``5_route_drc.rpt``). Sign-off's ``drc`` (3 of 3) and ``routing`` (6 of 6, ``router_violations``
0) passed on the final database, so the marker is not a violation of the kit's rules; it is not mended. The
routed ECO gave 72 flavour swaps on gated branches (gates -15.2 to +11.7 ps from the free mean at SS after
them), 75 Vt swaps for setup (-28.9 to +2.2 ps) and one faster driver for a slew, 148 cells in all.

Sign-off
========

::

    rel7  SIGNOFF FAIL mud (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir;
          not applicable: frozen, antenna, rebuilt, levels, faults, record

``mud_eco``'s sign-off and the own checks were stopped unrun. The failures:

- ``equiv``: 3 of 639 outputs differ from the synthesized netlist, ``ant_out_data[25]``, ``[136]`` and
  ``[297]``. ``gatesim`` failed all ten runs on the final netlist at the first antenna beat (one bit off) and
  passed all ten on the synthesized one, and ``power`` and ``ir`` could not run, since their workload run
  fails on the final netlist.
- ``rtl``: the same three outputs, and ``u_seq.u_pivot.d_acc[51]`` to ``[63]`` have no partner in the netlist
  (13 of 11,004 registers), where release 1.3's netlist matched them. The synthesized netlist holds
  ``d_acc[51]`` to ``[62]`` as plain flops and ``d_acc[63]`` as a flop with a synchronous reset. The cause was
  not found before this record; rel8 has the same synthesis.

The three outputs were traced on the databases of each stage. In ``3_place.odb``, ``ant_out_data[25]`` is
driven through ``output1228``, ``u_antenna/_1559_`` and the repair buffer ``wire3524`` from
``u_antenna/out_data[25]``; in ``4_1_cts.odb`` ``wire3524``'s input is ``u_seq/u_pivot/staged_im[17]``'s QN.
``flow/scan_reorder.tcl`` finds, for each old chain end, the first pin on the way to scan_out and moves it to
the new chain end. For three chains that pin was the input of a repair buffer that also drives the antenna
bus's output, so the bus bit moved with it. A comparison of every logic cell's input, traced back through
buffers, between ``3_place.odb`` and ``4_cts.odb`` found these three and otherwise only pin swaps and cloned
gates of the repair. c61af10 moves the first pin below which the path serves scan_out alone. 0b59d8f narrows
that to pins whose buffers' outputs carry the path alone all the way down (c61af10 would still have moved a
buffer whose one load led to a shared one). Run on rel8's tree-stage database, 0b59d8f's re-cut moved 138 scan
inputs and kept every logic cell's inputs, and the own scan-shift check passed through all 16 chains of the
result; the own floorplan check could not run on that scratch database, which lies outside the flow's results.
rel8 ran c61af10, so the next run's tree stage is 0b59d8f's.

Other sign-off figures of ``mud``: setup +2.2 ps (SS, func), hold +7.6 ps (FF), port skew 36.0 ps (at most
50), clock skew 54.4 ps, 88,235 placed cells, cell area 12,801.3 um2, drc 0, lvs passed.

Against the tree's targets, on the final clock figures (``6_clock_figures.txt``, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - rel6 (release 1.3)
     - rel7
     - target of the tree's release
   * - clk register insertion, min to max (spread)
     - 324.7 to 359.6 ps (35.0)
     - 341.6 to 396.0 ps (54.4)
     - at most 50 ps: missed
   * - gates' means against the free registers' mean
     - -13.0 to +14.0 ps
     - -15.2 to +11.7 ps, 1 of 152 over 15
     - within 15 ps: missed
   * - hold buffers at the top (release 1.1's count)
     - 1,303
     - 2,080
     - below 1,912: missed
   * - hold buffers, all (scan hop, functional, input port)
     - 2,423 (333, 1,128, 962)
     - 3,531 (387, 1,506, 1,638)
     -

rel8 rebuilds the tree stage with only the scan re-cut changed, so these three are expected to stay missed
there. Their cause lies in the tree stage on this placement (the wider free-register spread, the second root
buffer, the input ports' hold buffers) and has not been worked on.

Paths from ``cfg_enable``
=========================

On rel7's final database, with the flow's constraints (``6_final.sdc``) and the final SPEF, one corner loaded a
session (``report_checks -from u_regs/cfg_enable$_SDFFE_PP0P_/CLK``; the scan flaw above does not touch these
paths). Every path into the clk domain ends in ``u_ingest``:

.. list-table::
   :header-rows: 1

   * - endpoint (clk)
     - setup slack SS / FF (ps)
     - hold slack SS / FF (ps)
   * - ``u_engine_gate/u_icg/ENA`` (the engine-side clock gate)
     - 325.9 / 621.1
     - 416.0 / 206.3
   * - ``fill_count[0]`` to ``[2]``, ``fill_bank``
     - 524.0 to 537.9 / 734.6 to 749.8
     - 170.7 to 176.6 / 56.1 to 57.9 (``fill_count[0]`` not among the six worst)
   * - ``swap_delay``
     - 591.7 / not among the six worst
     - 131.8 / 43.7
   * - ``ready`` (``ch_tready``)
     - not among the six worst
     - 96.3 / 25.7

The worst is the clock gate's enable, whose check counts from the gate's early clock pin; it keeps a third of the
cycle at SS.

rel8
====

rel8 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of c61af10 with a copy of rel7's build folder
(``/var/cache/mud-rel8``, not committed): synthesis, floorplan and placement were kept by key and the tree stage
and everything after it built again. Its tree stage repeated rel7's to the scan re-cut (the same moves, buffers
and flavours, 1,772 clock cells held in place, 6,992 scan inputs moved and 27 buffers of old hops removed). The
same comparison of every logic cell's inputs between ``3_place.odb`` and ``4_cts.odb`` now finds no change but
the repair's cloned gates (rel7: the three antenna-bus inverters as well), and ``ant_out_data[25]``, ``[136]`` and
``[297]`` are driven from ``u_antenna/out_data[25]``, ``[136]`` and ``[297]`` again. Its ``make`` was stopped by
mistake during the tree stage, together with rel7's remaining sign-off, so the stage finished without its stage
key; the same command started again rebuilds the tree stage and goes on, and nothing after the tree stage is
recorded from rel8.

Picture
=======

``runs/mud_rel7.png`` is rel7's ``6_final.png`` (the final database at 4fd1854, not signed off), reduced by
``convert 6_final.png -resize 640x -colors 256 PNG8:runs/mud_rel7.png``.
