=====================================================================
run9: run8 repeated to sign-off
=====================================================================

run9 is run8 built again from a clean build folder at 5e2910b, whose stage inputs are run8's, after run8's
build folder was lost with its machine. A clone of main ran ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record``, and no stage was reused. Synthesis to the end of the own checks took about 2 h 20 min. Every
figure up to the ECO repeated run8's: placement at -8.8 ps, the same scan reorder (7,227 to 1,136 hops across
leaves), the same tree figures, and the routed ECO from -24.5 ps to +2.0 ps with 23 swaps. Detailed routing
took 51 min on 12 threads this time, against 2 h 06 min for run8 on the old machine, with a peak of 34.6 GB.

Sign-off
========

::

    SIGNOFF FAIL mud (not signed off): 24 passed; failed: rtl, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

slack and electrical failed only on their pending rows, which no longer fail: the port buffers at their pins
ended the port-driven slews (S3), and the leaf-ordered chains with the 15 ps hold margin ended the hold miss
(S5). Those rows are removed. Two misses remain:

- ``clocks``: port skew 60.8 ps at SS (at most 50), 2 of 1,738 port registers. The worst is
  ``u_seq/u_pivot/g_scale[2].rum_im[18]`` at 433.0 ps against clk's mean of 372.2 ps. It is the last flop of
  scan chain 4 and drives ``scan_out[4]``. Since the chains are cut again in leaf order after the tree, their
  ends can fall on a late gated branch, which is the spread of S7 showing at a port.
- ``rtl``: an error, not a mismatch. The random cycles never moved ``u_seq.u_pivot.d_acc[63:51]``, the bits
  behind the ``[[retimed]]`` multiplier sum bits, so the check cannot judge them. run6 passed with the same
  synthesis, when those bits were proved rather than left to the random cycles.

The own checks pass on the final database (Vt mix, floorplan, known control outputs, update-loop bound, and
the scan shift through all 16 chains of the final netlist).

.. list-table::
   :header-rows: 1

   * - figure
     - run6
     - run9
   * - setup, worst (SS, func)
     - +3.5 ps
     - +2.0 ps
   * - hold, worst (FF)
     - -0.285 ps, 1 endpoint
     - +7.6 ps
   * - slew over Liberty's limit at SS
     - 2 pins
     - none
   * - port skew at SS (clk, at most 50 ps)
     - 54.9 ps, 1 of 1,734
     - 60.8 ps, 2 of 1,738
   * - static IR at the bump landings, worst rail
     - 1.37%
     - 1.11% (7.7 mV)
   * - power, workload at TT (leakage)
     - 87.4 mW
     - 88.3 mW (1.12 mW)
   * - DRC
     - 0
     - 0
   * - cells, synthesized and final
     - 81,202 and 91,229
     - 81,194 and 87,630 (fill, tap and decap aside)
   * - hold buffers, final
     - 6,855
     - 1,931 (713 scan hops, 77 functional, 1,141 input ports)
   * - Vt mix, final (own check)
     -
     - SLVT 3.2%, LVT 21.4%, RVT 75.4%

Clock figures of the final database (``6_clock_figures.txt``, extracted, rising edge)::

    clock clk slow registers: count 10619 min 324.8 p1 328.9 mean 372.2 p99 444.4 max 448.2 spread 123.4 ps
    clock clk slow clock_gates: count 104 min 126.7 p1 126.8 mean 304.6 p99 371.6 max 371.8 spread 245.1 ps
    clock clk slow macros: count 12 min 396.8 p1 396.8 mean 403.2 p99 409.5 max 409.9 spread 13.1 ps
    clock axil_clk slow registers: count 170 min 383.2 p1 383.4 mean 384.7 p99 386.4 max 386.5 spread 3.3 ps

``runs/signoff.csv`` holds this run's figures (``--record``). The picture ``runs/mud_routed.png`` is run9's
``6_final.png``.

Leakage ECO, first trial
========================

``make eco-leakage``'s script was run by hand on run9's final database (3 threads, 4 min 29 s). It swapped
9,477 cells from LVT to RVT and cut standard-cell leakage at TT from 120.69 to 104.49 uW, with setup at SS
+2.26 ps and hold at FF +5.07 ps on the flow's SDC and no slew or capacitance violation. Its SLVT step sent
every swap back, because one to three path ends failed with no swapped cell to blame. Sign-off of
``mud_eco``, the Vt check on the ECO database and its GDS were not run.
