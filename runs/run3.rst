==================================================
run3: the whole flow and sign-off run, first pass
==================================================

A clean checkout of 84bb56d (RTL at ecd6a9d) with an empty build folder ran ``make place NUM_CORES=10``. The
checkout then moved to 11d212c, whose changes since 84bb56d are the clock-gate balancing after the tree
(``flow/clock_gates.tcl``), the stage keys (``scripts/stage.py``) and the routing layers moved within
``flow/config.mk`` (same values); none of them is an input of synthesis, floorplan or placement. The three
placed stages were stamped with ``scripts/stage.py ... adopt`` (the stage commands of ``make -n place`` with
``adopt`` for ``begin``), and ``make signoff NUM_CORES=12`` ran the tree, routing, the final stage and the
whole sign-off run. Detailed routing was bounded at 30 passes.

Placement
=========

Synthesis and placement gave the same figures as full-1 and full-2 (``3_report.log`` is identical to
full-2's): 80,099 synthesized cells, 79,259 placed, setup -6.8 ps (TNS -0.095 ns) and hold +10.9 ps at SS,
Vt by name R 78.1%, L 20.1%, SL 1.8%, 57.1% utilization. Synthesis and placement took 41 minutes.

Clock trees (33 minutes)
========================

The tree equals cts3's. ``flow/clock_gates.tcl`` then reported and changed, at SS with placement wires
(``4_1_cts.log``)::

    [INFO FLW-0930] gate u_ingest/g_slot\[0\].u_gate/u_icg (clk, 38 port registers): 62.7 -> -11.3 ps from the mean: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, ahead of clkbuf_leaf_3_clk
    [INFO FLW-0930] gate u_ingest/g_slot\[1\].u_gate/u_icg (clk, 38 port registers): 69.6 -> 2.1 ps from the mean: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, ahead of u_ingest/delaybuf_27_clk
    [INFO FLW-0930] gate u_ingest/g_slot\[2\].u_gate/u_icg (clk, 38 port registers): 71.8 -> -7.0 ps from the mean: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, ahead of clkbuf_leaf_3_clk
    [INFO FLW-0930] gate u_ingest/g_slot\[3\].u_gate/u_icg (clk, 38 port registers): 75.6 -> 6.4 ps from the mean: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, ahead of u_ingest/delaybuf_27_clk
    [INFO FLW-0930] gate u_ingest/g_slot\[4\].u_gate/u_icg (clk, 38 port registers): 73.2 -> -5.5 ps from the mean: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, ahead of clkbuf_leaf_5_clk
    [INFO FLW-0930] gate u_seq/g_slot\[0\].u_remaining_gate/u_icg (clk, 1 port registers): 41.0 -> 5.6 ps from the mean: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, ahead of u_seq/delaybuf_25_clk
    [INFO FLW-0934] port register u_ingest/stage_data[38]$_DFF_P_: 36.8 ps late, from clknet_leaf_76_clk_regs to clknet_5_9__leaf_clk_regs, ahead of clkbuf_leaf_76_clk_regs
    [WARNING FLW-0931] gate u_antenna/u_first_gate/u_icg: 528 port registers arrive -25.1 ps before the mean of clk (left)
    [WARNING FLW-0931] gate u_antenna/u_second_gate/u_icg: 528 port registers arrive -27.8 ps before the mean of clk (left)

The two antenna-bus gates' registers are early on average by less than the threshold, but their subtree
spreads them from -66 to +22 ps (an analysis of cts3's tree after the same changes), so single leaves of it
stand beyond 50 ps before the mean. That run's commit does not treat early leaves; the next commit does (see
below). 13 root buffers on ``axil_clk`` brought its mean to 5.3 ps after ``clk``'s. Repair on the built tree
took setup from -98.6 ps over 788 endpoints to +0.002 ps, and hold from 3,981 endpoints to +10.0 ps with 601
buffers (5,274 for full-2's RVT tree). 85,612 instances.

Global route (47 minutes)
=========================

No overflow; pin access took 6 minutes on 12 threads. Resources used: M2 60.0%, M3 38.1%, M4 48.0%, M5 11.5%,
M6 35.9%, M7 0.6% (wire demand M2 260,213, M5 80,818, M6 206,873, against full-2's 345,968, 49,355 and
128,072). Repair with global-route wires: 62 slew violations (57 buffers); setup from 917 endpoints to
-11.7 ps at two endpoints (TNS -0.028 ns, ``u_seq/u_pivot/d_acc[63]``); hold +10.0 ps with 695 buffers.
93,173 standard cells, 12,820.6 um2 without macros.

Detailed routing (12 threads)
=============================

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
     - of which on M2
   * - 1
     - 41.3
     - 20,409 (full-2: 25,766 in 62 minutes on 8 threads)
     - 13,519 (eolKeepOut 6,384, Recheck 4,074, Short 1,545, EOL 1,007, spacing 509)
   * - 2
     - 41.7
     - 2,213 (full-2: 3,181 in 78 minutes)
     - 1,358
   * - 3
     - 27.0
     - 1,209
     - not read

Peak memory 33.4 GB. The wires moved off M2 as global routing planned (M2 137,549 um, M3 172,538, M4 161,004,
M5 44,505, M6 117,939 after the first pass), but M2 still carries most violations: end-of-line keep-out
between pin-access segments of neighbouring cells, where the placement is densest.

ECO trial on the global-route database
======================================

``flow/eco.tcl`` was tried on a copy of run3's ``5_1_grt.odb`` in a variant of its own, with placement
parasitics in place of the extracted SPEF (which needs a routed database) and stopped before
``detailed_route``. It reported setup -12.7 ps and hold -25.3 ps with those parasitics, repaired setup and
then hold (1,376 hold buffers), legalized the new and resized cells with the rest locked, and marked their
nets for routing::

    [INFO FLW-0942] 3331 cells new or resized, 6338 nets routed again

Incremental global routing of those nets ended without error. Extraction, the detailed routing of the ECO
and its fill have not run yet.
