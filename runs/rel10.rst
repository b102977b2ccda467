=====================================================================
rel9 and rel10: the current RTL laid out (release 1.4)
=====================================================================

Both runs lay out the RTL of c332b5a, where the bank swap takes a closed batch only while CTRL.ENABLE is 1
(runs/rel7.rst, The change). The machine that had built rel7 and rel8 was replaced, so nothing of their build
folders was left, and rel9 started from an empty build folder.

- rel9 is ``make place`` and then ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 84f949c, which
  holds the scan re-cut's mend (0b59d8f), in ``/var/cache/mud-rel9`` (linked as ``build``, not committed). Its
  synthesis, floorplan and placement repeat rel7's (80,873 cells, setup -5.2 ps and -58.4 ps of TNS, 57.71%
  utilization, the same figures to the digit), and its tree stage repeats rel7's clock figures. Its detailed
  route was stopped by the kernel's out-of-memory killer at 02:43 (34.3 GB peak), while rel10's detailed route
  ran beside it; rel9 was not run again.
- rel10 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of e844710, whose one change to the flow is
  the split of clock buffers with far loads at the start of the tree's balance (below). Its build folder
  (``/var/cache/mud-rel10``, not committed) took rel9's synthesis, floorplan and placement with their stage
  keys, which held, and built every stage from the tree on. Its first start stopped at once in placement's
  report, since the copy had left out the reports that placement's report reads (``floorplan.txt`` among
  them); with those copied, the same command started again at 01:26.

Every figure here names the run that made it.

The scan re-cut and the rtl check
=================================

rel7's sign-off had failed ``equiv``, ``gatesim`` and ``rtl`` on three antenna-bus bits that the tree stage's
scan re-cut had rewired, and ``rtl`` had also reported ``u_seq.u_pivot.d_acc[51]`` to ``[63]`` without a
partner in the netlist. ``signoff run`` with ``--only rtl``, on a scratch configuration outside the repository
that named rel9's ``1_synth.odb`` and then its ``4_cts.odb`` as the final database, passed both times (7 of 7
items; on ``4_cts.odb`` 66 of 34,309 compare points rest on the random cycles, ``d_acc[10]`` among them, as
known, S9). The ``d_acc`` report did not come back once the re-cut kept the antenna bus, and rel10's ``rtl`` passed on
``mud`` and ``mud_eco`` (65 of 34,309 points on the random cycles); no further cause was looked for.

Why the tree was wider than release 1.3's
=========================================

rel9's tree stage (``4_clock_figures.txt``, SS, placement wires): ``clk`` registers 362.5 to 406.8 ps (spread
44.3; rel6 34.9), the free registers alone 363.8 to 406.8 ps, and 1,454 hold buffers on input ports (rel6:
787), 593 of them on ``ch_tdata``. The leaves read on rel9's ``4_cts.odb`` (one script, placement wires,
clocks propagated): eight leaves of 98 registers, ``clknet_leaf_66_clk_regs`` to ``_73_``, arrived 25.6 to
29.1 ps after the free registers' mean, where every other leaf lay within -15 to +17 ps. All eight hang on
``clkbuf_5_10__f_clk_regs`` at (64.4, 108.1) um, and lie with their registers, ``u_ingest/stage_data`` and
the ingest's other input registers, at x 21 to 29 um beside ``ch_tdata``'s west pins, with two macro buffers
there too. The buffer's output arrived at 334.3 ps and the input of ``clkbuf_leaf_69_clk_regs`` at 360.9 ps:
26.6 ps of wire, and the slow edge then cost the leaf buffer 44 ps against about 20 elsewhere. The same
registers capture ``ch_tdata``, so the late leaves also set that bus's hold buffers (``ch_tdata[100]``: seven,
against ``u_antenna/out_data[486]`` as the reference register at FF).

Trials on that database, each measured with the same script (free registers' spread at SS):

.. list-table::
   :header-rows: 1

   * - trial on rel9's ``4_cts.odb``
     - free registers' spread (ps)
     - late leaves (ps from the free mean)
   * - as built
     - 43.0
     - +25.6 to +29.1
   * - the buffer as BUFx16f, BUFx24 or BUFx12 SLVT
     - 36.3 to 39.1
     - +19.0 to +25.3
   * - the buffer moved to (50, 114), (40, 118) or (32, 122) um
     - 34.7 to 37.0
     - +16.6 to +22.2
   * - a clone of the buffer on its input net for its ten west loads, at (64, 108), (50, 112), (40, 118) or
       (30, 122) um
     - 27.0 to 31.3
     - +8.5 to +16.8
   * - the step of e844710 (every buffer with a load 12 ps or more down its wires, four of them)
     - 30.4
     - at most +14.0

e844710 makes the last row a step of the tree stage (doc/plan.rst, Clock trees, step 3a).

The tree stage
==============

rel10's tree stage (``4_1_cts.log``) split four buffers: ``clkbuf_5_30__f_clk_regs`` (17.2 ps to its farthest
load), ``clkbuf_5_10__f_clk_regs`` (25.8 ps), ``clkbuf_5_2__f_clk_regs`` (13.8 ps) and
``clkbuf_1_0__f_u_ingest/engine_clk`` (18.3 ps), which left the free registers within 30.3 ps at SS before the
gates' balance. The rest followed rel7's steps: six rounds of moves up the gates' tree left the gates -36.1 to
+55.3 ps from the free mean (the fourth round moved six gates and left the latest later, +43.5 to +55.3 ps, as
in rel7 and rel9), two buffers of 22.3 ps went to the free tree's root, 129 of 146 gates took another flavour
on their subtrees, and the delay buffers and the flavour trim ended at -8.9 to +6.3 ps, with 1,779 clock cells
held in place. ``axil_clk`` took 13 root buffers of 19.2 ps.

.. list-table::
   :header-rows: 1

   * - tree stage, ``4_clock_figures.txt``
     - rel9 (84f949c)
     - rel10 (e844710)
   * - ``clk`` registers at SS, min to max (spread)
     - 362.5 to 406.8 ps (44.3)
     - 360.4 to 392.8 ps (32.4)
   * - at FF
     - 201.4 to 250.6 ps (49.2)
     - 200.7 to 236.9 ps (36.3)
   * - free registers at SS (spread)
     - 363.8 to 406.8 ps (43.0)
     - 360.4 to 392.8 ps (32.4)
   * - gates' means from the free mean, SS / FF
     - -8.6 to +7.2 / -18.3 to +8.3 ps
     - -8.9 to +6.3 / -18.7 to +8.7 ps
   * - hold buffers, all (at the top)
     - 2,681 (1,671)
     - 2,392 (1,558)
   * - on input ports (``ch_tdata``, ``ant_in_data``)
     - 1,454 (593, 776)
     - 1,343 (466, 792)

The input ports' hold buffers stay above rel6's 787 at the tree stage: ``ant_in_data``'s 792 did not change.
Their cause was not looked into further.

Global routing
==============

rel10's global route ended without overflow (31.77% of the resources used) before and after repair, at setup
-2.93 ps and -12.2 ps of TNS, with 554 hold buffers inserted (rel7: -2.65 ps, 583). rel9's had also ended
without overflow, at -11.7 ps and -122.6 ps of TNS with 244 hold buffers inserted.

Detailed routing, ECO and final stage
=====================================

rel10's detailed route (12 threads, 83 min, 26 min of it beside rel9's) met 23,024, 3,027, 2,003, 90 and 24
violations after its first five passes, and one from the seventh to the 30th: the same metal spacing on M2
between ``u_seq/u_pivot/g_scale[4].scale_clk`` and a VDD rail that rel7's router left (``5_route_drc.rpt``),
which sign-off's ``drc`` and ``routing`` do not report (below). The routed ECO read setup -25.2 ps (79
endpoints) and hold +7.8 ps on the extracted wires; 50 flavour swaps on gated branches left the gates -13.1 to
+11.9 ps from the free mean at SS, and 72 Vt swaps on setup paths ended at +2.0 ps, 122 cells in all and no
wire changed. The final database has 87,901 cells (fill, tap and decap aside), 12,779.6 um2 of cell area and
60.76% utilization.

Clock figures of the final database (``6_clock_figures.txt``, extracted parasitics at each corner, rising
edge), against release 1.3 and rel7:

.. list-table::
   :header-rows: 1

   * - figure
     - rel6 (release 1.3)
     - rel7
     - rel10
     - target of the tree's release
   * - ``clk`` registers at SS, min to max (spread)
     - 324.7 to 359.6 ps (35.0)
     - 341.6 to 396.0 ps (54.4)
     - 342.1 to 377.6 ps (35.5)
     - at most 50 ps: met
   * - at FF
     - not recorded here
     - not recorded here
     - 193.5 to 231.2 ps (37.7)
     -
   * - gates' means from the free registers' mean, SS
     - -13.0 to +14.0 ps
     - -15.2 to +11.7 ps, 1 of 152 over 15
     - -13.1 to +11.9 ps, 0 of 152 over 15
     - within 15 ps: met
   * - the same at FF
     - -16.0 to +12.7 ps
     - not recorded here
     - -15.7 to +15.8 ps, 2 of 152 over 15
     - set at SS
   * - hold buffers at the top (release 1.1's count)
     - 1,303
     - 2,080
     - 1,905
     - below 1,912: met, by 7
   * - hold buffers, all (scan hop, functional, input port)
     - 2,423 (333, 1,128, 962)
     - 3,531 (387, 1,506, 1,638)
     - 3,158 (373, 1,295, 1,490)
     -
   * - ``axil_clk`` registers at SS
     - 360.7 to 364.1 ps
     - not recorded here
     - 381.7 to 390.7 ps
     -

The clk tree is 17 to 18 ps longer than release 1.3's (two buffers at the free tree's root, rel6 one).

Sign-off
========

::

    rel10  SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rel10  SIGNOFF PASS mud_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. Figures (``build/signoff/NAME/report.json``; ``runs/signoff.csv`` was written by
both runs with ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - rel6 ``mud`` (release 1.3)
     - rel10 ``mud``
     - rel10 ``mud_eco``
   * - setup, SS in func
     - +2.0 ps
     - +2.0 ps (``mul_sinr`` to ``d_acc[59]``)
     - +2.4 ps
   * - hold, FF
     - +1.7 ps (``scan_in[8]``, a port path)
     - +7.8 ps (``product[0][6]`` to a SI pin of ``u_recip``)
     - +7.8 ps (``bad_noise_toggle`` to ``u_regs/toggle_copy[4]``)
   * - port skew (at most 50 ps)
     - 20.7 ps
     - 20.9 ps
     - 20.8 ps
   * - clock skew, clock-pin slew at TT (at most 60)
     - 36.2 ps, not recorded here
     - 37.7 ps, 44.2 ps
     - 37.7 ps, 44.2 ps
   * - cells synthesized, placed; cell area
     - 81,194, 86,847; 12,652.8 um2
     - 81,414, 87,901; 12,779.6 um2
     - the same
   * - power at TT, workload (clock, leakage)
     - 88.20 mW (7.11, 1.118)
     - 88.19 mW (7.17, 1.116)
     - 87.94 mW (7.16, 1.091)
   * - static IR, worst rail
     - 1.13% (7.9 mV, VDD)
     - 1.31% (9.19 mV, VSS)
     - 1.31% (9.17 mV, VSS)
   * - coverage, lines and branches; mutants, all and control
     - 99.2%, 98.4%; 86.7%, 95.0%
     - 99.2%, 98.4%; 86.7%, 95.0%
     - the same
   * - cycles per PRB (bench, LANES = 2)
     - 1,154
     - 1,154
     - 1,154

Clock power reads 7.17 mW on ``mud``, against release 1.1's 7.22 mW (the tree's release target, not above
it): met, with two buffers at the free tree's root and the four split buffers. The router's single M2
marker (``5_route_drc.rpt``) is not reported by ``drc`` (3 of 3) or ``routing`` (6 of 6,
``router_violations`` 0), as in rel7; it is not mended.


Paths from ``cfg_enable``
=========================

On rel10's final database (``mud``), with the flow's constraints (``6_final.sdc``) and the final SPEF, one
corner loaded a session, ``report_checks -from u_regs/cfg_enable$_SDFFE_PP0P_/CLK`` for setup and hold with up
to 30 endpoints (a script outside the repository). Every path into the ``clk`` domain ends in ``u_ingest``, and
all eight such endpoints are listed:

.. list-table::
   :header-rows: 1

   * - endpoint (clk)
     - setup slack SS / FF (ps)
     - hold slack SS / FF (ps)
   * - ``u_engine_gate/u_icg/ENA`` (the engine-side clock gate)
     - 347.2 / 630.6
     - 397.3 / 197.8
   * - ``fill_count[0]`` to ``[2]``
     - 519.3 to 534.5 / 726.3 to 738.5
     - 175.2 to 194.9 / 65.2 to 81.1
   * - ``fill_bank``
     - 544.7 / 744.5
     - 174.3 / 68.0
   * - ``ingest_full``
     - 590.6 / 763.3
     - 165.5 / 63.4
   * - ``swap_delay``
     - 592.5 / 769.4
     - 143.1 / 57.3
   * - ``ready`` (``ch_tready``)
     - 650.0 / 798.0
     - 106.4 / 38.3

The worst is again the clock gate's enable at SS, a third of the cycle to spare; the nearest hold is the ready
register at FF, +38.3 ps.

Leakage ECO
===========

.. list-table::
   :header-rows: 1

   * - figure, TT
     - rel6 before / after
     - rel10 before / after
   * - standard-cell leakage (``7_eco_leakage.log``)
     - 119.73 / 85.97 uW
     - 121.80 / 87.74 uW
   * - SLVT, LVT, RVT (the ECO's count)
     - 3.2/20.7/76.1% to 2.3/11.8/85.9%
     - 3.3/23.1/73.5% to 2.4/13.2/84.4%
   * - cells swapped
     - 9,130
     - 10,101

Worst slacks after the ECO on the flow's constraints: setup +2.42 ps at SS, hold +7.79 ps at FF.

Own checks
==========

``scripts/own_checks.sh`` on both final databases: 8 passed, 0 failed (Vt mix, floorplan and scan shift
through all 16 chains on each database, the known control outputs and the update-loop bound). Vt mix by the
own check, of 87,901 cells: ``mud`` SLVT 2,941 (3.3%), LVT 20,320 (23.1%), RVT 64,640 (73.5%); ``mud_eco``
SLVT 2,131 (2.4%), LVT 11,607 (13.2%), RVT 74,163 (84.4%).

Views
=====

``make views`` in rel10's clone (the stages kept by key, the views written from the leakage ECO's database):
the view check passed (every port in both views with the clocks marked, setup and hold on every read input and
clock-to-output on every driven output, FF clock-to-output 0.52 to 0.60 of SS on all 651 outputs).
Clock-to-output at 10 fF: 507.0 to 916.8 ps at SS, 276.0 to 534.5 ps at FF (rel6: 488.6 to 902.2 and 273.0 to
524.9). Clock tree path arcs, rising edge, min to max: ``clk`` 306.1 to 368.2 ps at SS and 179.5 to 227.6 ps at
FF (rel6: 287.3 to 345.9 and 170.7 to 220.4); ``axil_clk`` 370.8 to 388.1 ps and 224.6 to 236.6 ps (rel6:
349.6 to 360.5 and 212.0 to 218.8). The views are not committed; the figures are in doc/integration.rst.

How the sign-off step ran
=========================

``make signoff`` ran its stages to the leakage ECO, 01:26 to 04:16. Its last step runs three commands one
after another (``signoff run signoff/mud.toml``, ``signoff run signoff/mud_eco.toml``, then
``scripts/own_checks.sh`` on both databases). To fit the session, the ``make`` was stopped once the first had
started, and the other two were started by hand beside it, with the same arguments, and ``make views`` too.
The kernel's out-of-memory killer then stopped the sign-off of ``mud`` at about 04:20, after its ``equiv``;
it was started again by hand alone beside ``mud_eco``'s at 04:31. Every figure of this record is from those
runs. Times: tree stage 01:26 to about 02:00 and global route to 02:34, both beside rel9's routing, detailed
route 83 min, routed ECO, final stage and leakage ECO to 04:16; ``mud_eco``'s sign-off 04:17 to about 04:41,
``mud``'s second 04:31 to 04:47; the own checks and ``make views`` ended within the first 15 minutes of the
sign-off step.

Picture
=======

``runs/mud_rel10.png`` is rel10's ``6_final.png`` (``mud``'s final database), reduced by
``convert 6_final.png -resize 640x -colors 256 PNG8:runs/mud_rel10.png``.
