=====================================================================
rel4 and rel5: release 1.2, the balanced clock tree
=====================================================================

rel5 is the release run of release 1.2, commit da90bc6: ``make signoff SIGNOFF_ARGS=--record`` (12 threads, fixed
by the Makefile). Its stages up to detailed routing are rel4's, which began on a fresh clone of 475acca with an
empty build folder (``/var/cache/mud-rel4``, linked as ``build``, not committed). Both build folders are outside
the repository.

How it was run
==============

- rel4, 475acca, from an empty build folder: synthesis 21:10 to placement 21:28, tree stage to 21:44, global
  route to 22:09, detailed route to 23:08 (59 min), routed ECO, final stage and leakage ECO to 23:24, then
  ``signoff run`` on ``mud`` and ``mud_eco`` and the own checks on both databases, to 00:06 (times UTC on
  2026-12-23 and 24). Synthesis, floorplan and
  placement were started with ``make place`` at d78bd1a, whose stage inputs are those of 475acca (only
  tree-stage files changed between them), and ``make signoff`` at 475acca kept them by key.
- rel4's final database left one gate 15.1 ps after the free registers' mean at SS (target at most 15), so
  da90bc6 adds a step to the routed ECO (below). rel5 is a fresh clone of da90bc6 whose build folder is a copy
  of rel4's, taken after rel4's final stage. Its ``make signoff`` kept synth, floorplan, place, cts and route
  by key and built the ECO, the final stage, the leakage ECO, both sign-offs and the own checks again.

The tree
========

The tree stage at 475acca differs from rel3's (4e4483f, runs/rel3.rst) in three steps:

- A leaf buffer that the builder leaves more than 10 um outside its sinks' box moves to their centre, before
  the balance (16 moved). rel3's sign-off had failed on 64.3 ps of clock-pin slew at TT on ten registers of one
  ingest slot's leaf, at most 60; this is the step that run4 had used against the same failure. rel4 and rel5
  pass ``clocks`` 16 of 16.
- The balance's delay buffers stand at their loads' centre, not at the first sink.
- A gate still more than 5 ps from the free mean after the buffer steps takes the SLVT (late) or RVT (early)
  flavour of ICGx4, kept where it comes nearer: 69 gates, which took the gates from -8.9..+8.9 ps to
  -5.0..+5.5 ps at SS on placement wires.

From the tree stage to the final extracted database the gates then moved by -4.7 to +11.1 ps against the free
registers (mean +3.1, standard deviation 3.3; read with the project's clock figures on rel4's ``4_1_cts.odb``
and ``6_final.odb``), most in the pivot unit, which left one gate at +15.1 ps in rel4. da90bc6 therefore reads
each gate's offset again in the routed ECO (``flow/eco.tcl``) on the extracted parasitics: a gate more than 10 ps
off takes the faster or slower flavour on itself and every buffer below it, kept only where it comes nearer and
hold stays met. In rel5 it swapped 112 cells on 17 gates (all late, none taken back), which took the gates from -6.6..+15.1 to
-7.0..+9.5 ps at SS; the ECO's hold slack on the flow's SDC went from 6.2 to 4.1 ps, and 52 Vt swaps on setup
paths followed (setup -13.8 to +2.1 ps, as in rel4's ECO with 48).

Tree stage (``4_clock_figures.txt``, placement wires), rel4 and rel5 alike, beside rel3:

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - rel3 (4e4483f)
     - rel4 and rel5 (475acca)
   * - clk registers, min to max (spread)
     - 366.0 to 395.3 ps (29.3)
     - 384.3 to 417.5 ps (33.1)
   * - gates' means against the free mean, SS and FF
     - -8.9 to +9.2 ps; FF not recorded
     - -5.0 to +5.5 ps; FF -10.3 to +2.8 ps
   * - hold buffers (scan hop, functional, input port), at the top
     - 1,623 (137, 699, 787), 930
     - 1,940 (162, 947, 831), 1,009

The tree stage balanced 153 gates with 3 BUFx12 of 22.2 ps at the free tree's root and BUFx2 of 17.9 ps ahead
of the gates (153 changed in the first round), no early leaf, 17 more changes after legalization, the flavour
trim of 69 gates, and held 2,140 clock cells in place; then the scan chains in leaf order (1,122 of 10,769 hops
across leaves), 14 buffers at the root of ``axil_clk`` and timing repair. The 248 more functional hold buffers
than rel3 at the tree stage were not traced; of rel4's tree-stage hold buffers that end on a register's D pin,
177 end under the 32 RVT-trimmed gates (1,593 registers), 175 under the 84 LVT gates (4,351) and 457 on free
registers (3,818).

Global route (shared): no overflow (M2 62.8%, M3 41.4%, M4 53.1%, M5 17.3%, M6 38.6%, M7 1.7%); setup from
-96.5 ps over 723 endpoints to -0.000 ps, 1,063 hold buffers to the 15 ps margin over 1,019 endpoints.
Detailed route: 22,495 violations after the first pass, 0 after the last, 59 min on 12 threads.

Final database
==============

Clock figures of the final database (``6_clock_figures.txt``, extracted parasitics at each corner, rising
edge), against release 1.1 (run10's final database, runs/run10.rst and runs/rel3.rst) and rel4:

.. list-table::
   :header-rows: 1

   * - final database, SS
     - release 1.1
     - rel4 (475acca)
     - rel5 (da90bc6), release 1.2
     - target of the tree's release
   * - clk register insertion, min to max (spread)
     - 323.4 to 448.0 ps (124.6)
     - 372.7 to 407.5 ps (34.8)
     - 372.7 to 407.5 ps (34.8)
     - at most 50 ps: met
   * - gates' means against the free registers' mean
     - not measured
     - -6.6 to +15.1 ps, 1 of 153 over 15
     - -7.0 to +9.5 ps, 0 of 153 over 15
     - within 15 ps: met in rel5
   * - the same at FF
     - not measured
     - -10.9 to +5.2 ps
     - -10.9 to +3.4 ps
     -
   * - clock gates' clock pins
     - 126.8 to 371.9 ps
     - 256.9 to 338.1 ps
     - 256.9 to 338.1 ps
     -
   * - macro clock pins
     - 400.3 to 412.9 ps
     - 401.7 to 419.4 ps
     - 401.7 to 419.4 ps
     -
   * - axil_clk registers
     - 381.6 to 385.8 ps
     - 404.0 to 407.2 ps
     - 404.0 to 407.2 ps
     -
   * - hold buffers at the top (release 1.1's count)
     - 1,912 (676 scan hop, 51 functional, 1,185 input port)
     - 1,560
     - 1,560
     - below 1,912: met by that count
   * - hold buffers, all (scan hop, functional, input port)
     - not counted
     - 3,003 (375, 1,474, 1,154)
     - 3,003 (375, 1,474, 1,154)
     - release 1.1's figure by this count is not known
   * - cells (fill, tap and decap aside), cell area
     - 87,552
     - 87,884, 12,731.3 um2 (60.59% of the core)
     - the same
     -

The count of release 1.1 took only the hold buffers named at the top (runs/rel3.rst); the count of all is
rel3's addition, and release 1.1's database is not on this machine to count again.

Sign-off
========

::

    rel4  SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rel4  SIGNOFF PASS mud_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    rel5  SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rel5  SIGNOFF PASS mud_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` writes the figures (runs/signoff.csv, from rel5) rather than
comparing them.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.1 (rel2), ``mud`` / ``mud_eco``
     - rel4, ``mud`` / ``mud_eco``
     - rel5, ``mud`` / ``mud_eco``
   * - setup, worst (SS, func)
     - +2.4 / +2.5 ps
     - +2.1 / +2.2 ps
     - +2.1 / +2.3 ps
   * - hold, worst (all corners and modes)
     - +4.7 / +4.7 ps
     - +1.6 / +5.5 ps
     - +2.6 / +1.3 ps
   * - port skew (``port_skew_ns``, at most 50)
     - 43.1 ps
     - 20.8 / 20.8 ps
     - 21.1 / 21.1 ps
   * - clock skew (``clock_skew_ns``)
     - not recorded
     - 34.8 ps
     - 34.8 ps
   * - power, workload at TT
     - 88.33 / 88.07 mW
     - 89.18 / 88.92 mW
     - 89.19 / 88.94 mW
   * - of which clock (``clock_power_mw``, target not above 7.22)
     - 7.22 / 7.21 mW
     - 8.03 / 8.02 mW
     - 8.05 / 8.04 mW: missed
   * - of which leakage
     - 1.116 / 1.091 mW
     - 1.119 / 1.094 mW
     - 1.125 / 1.100 mW
   * - static IR, worst rail
     - 1.10%
     - 1.14%
     - 1.14%
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass

The worst hold in rel4's ``mud`` and in both of rel5's databases is the same port path at FF, ``scan_in[8]``
into the SI pin of ``u_packer/g_buffer[0].g_chain[0].stage[5][15]``: 1.6 ps in rel4's ``mud``, 2.6 ps in rel5's
``mud`` and 1.3 ps in rel5's ``mud_eco``. The ECOs' own timing (the flow's SDC, ``scan_en`` and ``test_mode``
free) read the worst hold at FF as 4.1 ps before and after the leakage ECO; why sign-off reads this path lower
was not traced.

Clock power is 0.8 mW over release 1.1's. Of rel4's 8.03 mW, sign-off's clock group of 3,054 cells, the
balance's 528 delay buffers (BUFx12 at the free root, BUFx2 ahead of the gates) take 0.90 mW and the builder's
own delay buffers 0.37 mW (summed from sign-off's ``power/instances.tsv`` over ``power/clocks.log``'s clock
group). At the tree stage, with OpenROAD's ``report_power`` at TT and its default activity (every clock net
toggling, no gate closed), cfc7135's tree (release 1.1's flow, rebuilt on this machine from an empty build
folder to its tree stage) reads 10.5 mW in its clock group and rel5's 10.9 mW: 1,619 BUFx12 and 104 gates
against 1,476 BUFx12, 525 BUFx2 and 153 ICGx4. With the workload's activity the gap is twice that, which
points at the cells that toggle whatever the enables: the BUFx2 delays stand ahead of the gates' clock pins,
on the free side. This is the first attempt at that target; the next is to put a gate's delay behind it, where
its enable stops it, or to tap an early gate on a deeper net of the free tree instead of adding buffers, and
to read the clock enables' setup after it, since either makes a gate's clock pin earlier.

A trial of the tree stage (trial-hb4, da90bc6 with HB4xp67_ASAP7_75t_R as the gate delay cell in place of
BUFx2, not committed) was stopped in the balance: one HB4 added 85.0 ps at SS against gates at most 44.6 ps
early, so the first round put every gate 70 to 390 ps late and the later rounds swung between -52 and +55 ps.
A single coarse delay cell does not serve alone.

Leakage ECO
===========

.. list-table::
   :header-rows: 1

   * - figure, TT
     - release 1.1 before / after
     - rel4 before / after
     - rel5 before / after
   * - standard-cell leakage (``eco_leakage.txt``)
     - 119.37 / 85.35 uW
     - 121.87 / 88.61 uW
     - 128.82 / 95.22 uW
   * - SLVT, LVT, RVT (the ECO's count)
     - after: 2.1%, 12.6%, 85.2% (own check)
     - 3.1/21.9/75.0% to 2.2/13.1/84.7%
     - 3.2/21.8/75.0% to 2.3/12.9/84.8%
   * - cells swapped
     - 9,187 (rel2)
     - 9,094
     - 9,204

rel5's ECO starts 6.9 uW above rel4's: the routed ECO's 112 faster clock cells (mostly BUFx12 LVT to SLVT).

Own checks
==========

``scripts/own_checks.sh`` on both final databases, in rel4 and again in rel5: 8 passed, 0 failed (Vt mix,
floorplan and scan shift through all 16 chains on each database, the known control outputs and the update-loop
bound). rel5's Vt mix by the own check: ``mud`` SLVT 2,837 (3.2%), LVT 19,175 (21.8%), RVT 65,872 (75.0%);
``mud_eco`` SLVT 2,030 (2.3%), LVT 11,330 (12.9%), RVT 74,524 (84.8%), of 87,884 cells.

Times: rel4's ``make place`` 18 min and ``make signoff`` 2 h 38 min (21:10 to 00:06), each sign-off run about
17 min; rel5's ``make signoff`` 1 h 04 min, while rel4's sign-off was still running beside it.

Views
=====

``make views`` in rel5's clone after its sign-off (the stages kept by key, the views written from the leakage
ECO's database): the view check passed (every port in both views with the clocks marked, setup and hold on every
read input and clock-to-output on every driven output, FF clock-to-output 0.51 to 0.59 of SS on all 651
outputs). Clock-to-output at 10 fF: 531.5 to 944.8 ps at SS, 297.9 to 547.5 ps at FF (release 1.1: 494.0 to
928.2 and 281.9 to 545.6). Clock tree path arcs, rising edge, min to max: ``clk`` 333.4 to 392.4 ps at SS and
200.7 to 248.8 ps at FF (release 1.1: 291.1 to 429.7 and 173.3 to 256.9); ``axil_clk`` 392.5 to 403.8 ps and
238.2 to 245.1 ps. Pins by edge and layer are those of release 1.1. The views are not committed; the figures are
in doc/integration.rst.

Picture
=======

``runs/mud_rel5.png`` is rel5's ``6_final.png``, reduced by
``convert 6_final.png -resize 640x -colors 256 PNG8:runs/mud_rel5.png``.
