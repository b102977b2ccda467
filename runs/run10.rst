=====================================================================
run10: chain ends near the mean arrival
=====================================================================

run10 is a whole ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at 5584016 from an empty build folder, on a
new machine (run9's build folder was lost with the old one); no stage was reused. It carries one change against
run9: after the leaf-order re-cut, each scan chain's head and tail move to its own registers within 10 ps of
their clock's mean arrival at the tree stage (``flow/scan_reorder.tcl``, design review S8), since run9's
port-skew miss (60.8 ps at SS) was the last flop of chain 4 on a late gated leaf. Synthesis to the end of
sign-off took 5 h 53 min, of which detailed routing took 2 h 45 min: this machine routes far slower than run9's.

Sign-off
========

::

    SIGNOFF FAIL mud (not signed off): 26 passed; failed: rtl, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``clocks`` failed only on their pending rows, under which nothing failed any more:

- ``clocks``: port skew at SS in ``func`` is 43.1 ps for clk (at most 50), 0 of 1,735 port registers over,
  the worst ``u_antenna/first_data[223]`` at 329.5 ps against the mean of 372.6 ps. In ``shift`` it is
  75.4 ps against its limit of 250. The chain ends no longer set it.
- ``rtl``: every point matched; 63 of 34,309 compare points, ``u_seq.u_pivot.d_acc[10]`` and up among them,
  rest on the 20,000 random cycles, which moved some of them (S9).

Both rows are removed from signoff/pending, which is now empty. The own checks that the same ``make
signoff`` runs after sign-off passed, 5 of 5: Vt mix, floorplan, known control outputs (Icarus), the
update-loop bound, and the scan shift through all 16 chains of the final netlist (606 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run9
     - run10
   * - setup, worst (SS, func)
     - +2.0 ps
     - +2.4 ps
   * - hold, worst (FF)
     - +7.6 ps
     - +4.7 ps
   * - port skew at SS (clk, func, at most 50 ps)
     - 60.8 ps, 2 of 1,738
     - 43.1 ps, 0 of 1,735
   * - static IR at the bump landings, worst rail
     - 1.11% (7.7 mV)
     - 1.10% (7.7 mV)
   * - power, workload at TT (leakage)
     - 88.3 mW (1.12 mW)
     - 88.3 mW (1.12 mW)
   * - DRC, router violations
     - 0
     - 0
   * - cells, synthesized and final
     - 81,194 and 87,630
     - 81,194 and 87,552 (fill, tap and decap aside)
   * - hold buffers, final
     - 1,931
     - 1,912 (676 scan hops, 51 functional, 1,185 input ports)
   * - Vt mix, final (own check)
     - SLVT 3.2%, LVT 21.4%, RVT 75.4%
     - SLVT 3.1%, LVT 21.5%, RVT 75.4%

Tree and routing
================

- Tree stage: 32 chain ends moved, every chain begins and ends within 9.6 ps of its clock's mean there;
  1,168 of 10,769 hops cross leaves after the re-cut (7,227 before), chain lengths 707 or 708 (clk) and 168
  (axil_clk) as before.
- Global route: repair from -37.2 ps to +0.044 ps setup, 384 hold buffers to the 15 ps margin, no overflow.
- Detailed routing on 12 threads: 22,556, 2,812, 1,668 and 25 violations after the first four passes (40, 54,
  38 and 23 min), then 0.
- Routed ECO: -19.3 ps to +2.4 ps setup with 24 Vt swaps, hold +4.0 ps, no wire changed.

Clock figures of the final database (``6_clock_figures.txt``, extracted, rising edge)::

    clock clk slow registers: count 10619 min 323.4 p1 327.6 mean 372.6 p99 439.5 max 448.0 spread 124.6 ps
    clock clk slow clock_gates: count 104 min 126.8 p1 126.9 mean 303.0 p99 371.5 max 371.9 spread 245.1 ps
    clock clk slow macros: count 12 min 400.3 p1 400.3 mean 404.9 p99 412.5 max 412.9 spread 12.5 ps
    clock axil_clk slow registers: count 170 min 381.6 p1 381.7 mean 383.6 p99 385.7 max 385.8 spread 4.2 ps

``runs/signoff.csv`` holds this run's figures (``--record``). The picture ``runs/mud_routed.png`` is run10's
``6_final.png``.

Leakage ECO on run10's database
===============================

``make eco-leakage`` at c4da3fe, on run10's kept stages (3 threads, 8 min), wrote the variant ``leakage``
with its GDS. Its own report (``eco_leakage.txt``, standard cells, flow SDC with the test controls free)::

                cells   SLVT %    LVT %    RVT %   TT leak uW
    before      87552      3.1     21.5     75.4       119.37
    after       87552      3.1     10.8     86.1       103.35

               setup slow    hold slow   setup fast    hold fast
    before           2.41        11.01       238.29         3.98
    after            2.54        11.01       238.73         3.98

9,367 cells kept RVT; the SLVT step again gave back what it swapped. The own checks, run afterwards on both
databases with the scripts of ec11660 (``scripts/own_checks.sh``), passed 8 of 8: on the ECO's database the Vt check
counts SLVT 2,716 (3.1%), LVT 9,439 (10.8%), RVT 75,397 (86.1%), and the floorplan check and the scan shift
through all 16 chains pass. ``mud_eco`` was not signed off in this run: run10 started before ``make signoff``
covered it.

Not yet done
============

``mud`` passes every check of this run but for the two stale pending rows, so the next whole ``make signoff``
with the pending list empty is the candidate for SIGNOFF PASS on ``mud``, and signs off ``mud_eco`` too.
