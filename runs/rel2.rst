=====================================================================
rel2: release 1.1, the leakage ECO keeps its SLVT swaps
=====================================================================

rel2 is the release run of release 1.1: a whole ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh
clone of commit fd6e81d, with its build folder a copy of rel1's (run10's stages and the leakage variant). It
differs from release 1.0 (8057245, runs/rel1.rst) only in ``flow/eco_leakage.tcl``. The stage keys kept synth,
floorplan, place, cts, route, eco and final (built by run10 at 5584016, runs/run10.rst) and rebuilt the
leakage stage, whose input had changed, with its GDS. From start to end 1 h 27 min: the ECO about 7 min on 3 threads,
``signoff run`` 33 min for ``mud`` and 33 min for ``mud_eco``, the own checks on both databases 11 min.

The change
==========

In rel1 the ECO's SLVT step swapped 1,959 cells and then gave every swap back, because one path end
(``u_seq/u_pivot/u_recip/input_x[21]``, 4.219 ps at the start) stayed 0.032 ps under its floor with no swapped
cell on its path, beside it or on its clock nets to blame (rel1.rst). fd6e81d blames, for such a path end, the
swapped cells on the nets of the cells that share a net with the path. In rel2 that sent 35 cells back and
cleared the last two path ends, and the SLVT step kept 838 swaps.

After the release, c3e5701 restructured that blame without changing it. Rerun on run10's database (a scratch
variant, 3 threads), it gave the same swap list, report and step counts as rel2. A ``make signoff`` at c3e5701 or
later rebuilds the leakage stage, with the same swaps by that rerun.

Sign-off
========

::

    SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mud_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff/pending is empty. ``mud`` is the same database as in rel1, and its figures are rel1's. ``mud_eco``'s
``frozen`` check passed 25 of 25 items against ``mud``'s final database (no change to ports, logic, clock tree,
placement, pins, pin order, outline, or M1 to M9 and V1 to V9). The own checks passed 8 of 8: Vt mix and
floorplan on each database, known control outputs (Icarus, 227 s), the update-loop bound (82 s), and the scan
shift through all 16 chains of each final netlist (663 s each).

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud``
     - ``mud_eco``
   * - setup, worst (SS, func)
     - +2.4 ps
     - +2.5 ps
   * - setup, worst (SS, shift)
     - +952.6 ps
     - +942.7 ps
   * - hold, worst (FF, func and shift)
     - +4.7 ps
     - +4.7 ps
   * - port skew at SS (clk, func, at most 50 ps)
     - 43.1 ps, 0 of 1,735
     - 43.1 ps, 0 of 1,735
   * - static IR at the bump landings, VSS and VDD
     - 1.10% (7.73 mV), 1.07% (7.51 mV)
     - 1.10% (7.72 mV), 1.07% (7.51 mV)
   * - power, workload at TT
     - 88.33 mW
     - 88.07 mW
   * - of which clock
     - 7.22 mW
     - 7.21 mW
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - cells, final (fill, tap and decap aside)
     - 87,552
     - 87,552

The worst hold at FF is ``u_seq/chan_rd_addr[6]`` into an address pin of ``u_ingest``'s first SRAM, whose
view is typical only, so that figure is an estimate.

Leakage-recovery ECO
====================

Leakage at TT and the share of each Vt in the standard cells (fill, tap and decap aside), before the ECO
(``mud``'s final database) and after it (``mud_eco``), with release 1.0's ECO beside it:

.. list-table::
   :header-rows: 1

   * - figure, corner TT
     - before (``mud``)
     - after, release 1.0 (rel1)
     - after, release 1.1 (rel2)
   * - leakage of the block, workload run (sign-off ``power``, macros included)
     - 1.116 mW
     - 1.107 mW
     - 1.091 mW
   * - leakage of the standard cells (the ECO's report, ``eco_leakage.txt``)
     - 119.37 uW
     - 103.35 uW
     - 85.35 uW
   * - SLVT (own check, of 87,552 cells)
     - 2,716 (3.1%)
     - 2,716 (3.1%)
     - 1,878 (2.1%)
   * - LVT
     - 18,806 (21.5%)
     - 9,439 (10.8%)
     - 11,073 (12.6%)
   * - RVT
     - 66,030 (75.4%)
     - 75,397 (86.1%)
     - 74,601 (85.2%)

The ECO's log (``7_eco_leakage.log``): the SLVT step swapped 1,959 cells and kept 838; the LVT step swapped
15,675 (the 838 among the candidates) and kept 8,571; 9,187 cells changed flavour in all. On the flow's SDC
(``func`` with ``scan_en`` and ``test_mode`` free) setup at SS went from 2.41 to 2.54 ps and hold at FF stayed
3.98 ps, with no slew or capacitance violation. The standard cells' leakage fell by 28.5% by the ECO's
figure; the block's fell by 2.2% by sign-off's, since the eight macros' typical figure makes up most of it and
no Vt swap reaches it. The two figures come from different tools and conditions (the ECO sums the Liberty
state averages; sign-off runs the workload), and the difference between their falls (34.0 and 25.1 uW) was not
traced.

Views
=====

``make views`` on rel2's build folder (8 threads, 14 min) wrote the hand-off from ``mud_eco``'s database and its
view check passed: every port of the netlist in both Liberty views with its arcs, clock-to-output at 10 fF
494.0 to 928.2 ps at SS and 281.9 to 545.6 ps at FF (FF 0.52 to 0.59 of SS on all 651 outputs). The clock
tree path arcs are unchanged from rel1's views (clk 291.1 to 429.7 ps at SS, 173.3 to 256.9 ps at FF), and
``pins.txt`` is the same file.

Picture
=======

The ECO changes no shape, so ``runs/mud_release.png`` (rel1.rst, Picture) is the layout of both databases.

``runs/signoff.csv`` holds this run's figures for both configurations (``--record``).
