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
took setup from -98.6 ps over 788 endpoints to +0.002 ps, and hold from 3,981 endpoints to +10.0 ps with 6,472
buffers, counted as ``hold*`` instances in ``4_1_cts.odb``. (The repair's log line ``RSZ-0032`` reads 601, and
this record first gave that figure; the 5,274 of full-2's RVT tree was read from the same line.) 85,612
instances.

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
     - not counted
   * - 4
     - 16.8
     - 17
     - not counted
   * - 5
     - 1.2
     - 0
     - 0

Detailed routing ended clean after five passes, 2 hours 8 minutes in all (the stage 2 hours 17 minutes), peak
memory 33.4 GB. The wires moved off M2 as global routing planned (M2 137,549 um, M3 172,538, M4 161,004,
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

Final stage
===========

Fill, the final report with extraction and the GDS took about 12 minutes. ``6_final_summary.txt``: 89,263
cells (fill and taps aside), 12,706.6 um2 without macros, 60.51% utilization of the core, Vt by name R 77.0%,
L 19.6%, SL 3.3%. The final report's own timing (one SPEF for both corners) gave setup -8.19 ps (TNS
-0.021 ns) and 220 slew violations, which sign-off repeated. The routed picture is ``runs/mud_routed.png`` and
the final stage's congestion map ``runs/mud_congestion.png`` (a heat map without a scale in the picture: the
bands north of the antenna corridor and the centre are the most used; it is read only by eye).

Sign-off (signoff 1.6d, ``make signoff`` at 11d212c)
=====================================================

Checks as they ended (seconds from the start of the run)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  design       14 of 14 items passed, 103 s
    FAIL  structure    4 of 6 items passed, 116 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
            fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[10] and 30 more
    PASS  bench        13 of 13 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  grid         7 of 7 items passed, 379 s
    FAIL  crossings    4 of 5 items passed, 379 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: axil_rst_n (asynchronous) to u_axil_reset.first (clk), rst_n (asynchronous) to u_core_reset.first (clk).
    PASS  parasitics   3 of 3 items passed, 535 s
    FAIL  electrical   7 of 13 items passed, 537 s
            fail slew/func/SS: 220 pins over; worst output1277/Y 0.4761 ns (at most 0.32), output1077/Y 0.4698 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst u_antenna/first_data[431]$_DFF_P_/D 0.3496 ns (at most 0.32), input823/A 0.3478 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst input823/A 0.3225 ns (at most 0.32)
            (the same three in shift)
    FAIL  slack        35 of 36 items passed, 553 s
            fail setup/func/SS: -0.008192 ns (at least 0), u_seq/pipe_row[0][15]$_DFF_P_/QN to u_seq/g_lane[1].u_lane/operand_a_re[22]$_DFFE_PP_/D; 4 of 22372 endpoints miss, by 0.02107 ns in all
    PASS  corners      11 of 11 items passed, 567 s
    PASS  macros       15 of 15 items passed, 677 s
    PASS  gatesim      18 of 18 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 923 s
    PASS  power        4 of 4 items passed, 1189 s
    OPEN  mutants      1 of 2 items passed, 1796 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (already in signoff/pending)
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  routing      6 of 6 items passed, 1964 s
    FAIL  rtl          4 of 6 items passed, 2093 s
            fail registers: 2996 of 10343 registers' next states differ from the RTL: u_packer.batch_block[0], u_packer.batch_block[1], u_packer.batch_block[2], u_packer.claim_seen, u_packer.g_slot[0].exponent[0] and 2991 more
            fail macros: 20 of 1004 macro inputs differ from the RTL: u_packer.g_bank[1].u_ram.u_macro/ce_in, u_packer.g_bank[1].u_ram.u_macro/wd_in[48], ... and 15 more

and, after them::

    PASS  exceptions   3 of 3 items passed, 2574 s
    PASS  constrained  19 of 19 items passed, 2575 s
    FAIL  clocks       13 of 16 items passed, 2575 s
            fail port_skew/func/SS/clk: 0.066866 ns (at most 0.05), u_antenna/out_data[54]$_DFF_P_/CLK at 0.2973, mean 0.3642; 2 of 1721 port registers over
            fail slew/func/TT: 90.847 ps (at most 60), u_seq/pipe_column[0][17]$_DFF_P_/CLK; 10 of 10800 pins over
            fail slew/shift/TT: 90.847 ps (at most 60), u_seq/pipe_column[0][17]$_DFF_P_/CLK; 10 of 10800 pins over
    PASS  sdc          21 of 21 items passed, 2585 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mud: run once with --record, and commit it
    SIGNOFF FAIL mud (not signed off): 21 passed; failed: rtl, structure, crossings, slack, clocks, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from ``report.json``: setup slack -8.2 ps (func, SS), +167 ps (TT), +229 ps (FF); hold +18.8 ps (SS),
+10.6 ps (TT), +0.5 ps (FF); shift meets setup by 950 ps or more. Mean clock arrival at SS: ``clk`` 364.2 ps,
``axil_clk`` 384.6 ps. Power 87.2 mW over 35.1 us of the workload (internal 52.3, switching 14.7, leakage 1.1,
clock 7.0, macros 52.4 mW), IR drop 0.68% (4.76 mV) fed over the 36 M9 pin shapes of each rail, 633,101 um of
signal wire, 882,143 vias. The DRC deck ran on 69 of the die's 345 windows and found nothing outside the 17
rules that stock blocks break too (58,069 such markers).

The project's own checks then ran on ``6_final.odb`` (``make signoff``'s last step)::

    PASS     Vt mix base_6_final                         12 s
    FAIL     floorplan base_6_final                     170 s
    PASS     known control outputs (Icarus)             276 s
    PASS     update loop bound                          106 s
    PASS     scan shift base_6_final                    564 s
    4 passed, 1 failed

The floorplan check failed on ``utilization of the free area 99.3%`` and ``cells fill 99.4% of the antenna
corridor``: it counted the fill cells that close the rows after routing. Since the next commit it leaves
spacers and decaps out; on this database it then passes every item (free area 55.7%, corridor 33.7%). So
``make signoff`` ended with status 2.

Diagnosis so far:

- structure and crossings: the tied OKAY responses and the unread address, data and strobe bits are as the
  register map specifies, and the reset synchronizers had an entry for ``func`` only. dee65a0 lists them;
  ``signoff run --only structure,crossings`` at dee65a0 on this run's files then passed both (7 of 7 and 6 of
  6 items).
- slack and electrical: the ECO stage's own timing on this run's routed database, with its extracted SPEF
  at both corners, read the same figures (setup -8.2 ps at 4 endpoints, hold +0.5 ps, 220 slews). A trial of
  the ECO on a copy (stopped before its detailed routing) repaired the slews with 42 buffers and 64 resizes,
  and setup to -2.0 ps at one endpoint (``u_seq/u_pivot/product[0][100]``); its hold repair with the flow's
  10 ps margin then added 472 buffers where sign-off found no miss, so the ECO now repairs hold to 3 ps.
  With that, a whole trial (147 cells and 323 nets to route again) ran its detailed routing on 3 threads; the
  router walks the whole die, and its first pass stood at 10% with no violation after 11 minutes when the
  session's runs were stopped. The ECO has not yet written a routed database.
- clocks, port skew: the two registers are the antenna bus's port registers on a branch of the antenna gates'
  subtrees, which the analysis on cts3's tree found 67 ps early; 86c486f moves such registers down their branch
  (to -20 and -25 ps on that tree), after this run's commit.
- clocks, slew: the worst pin's leaf, ``clknet_leaf_79_clk_regs``, carries the register file
  ``u_seq/u_pstore/g_bank[1]``'s ``rclk`` and ``wclk``, which the tree step joined to it, beside its 11
  registers; the other nine pins' leaves were not read. Not repaired yet.
- rtl: the check's points (``rtl/points.txt``) hold 2,330 RTL registers unmatched by name in the final
  netlist and 1,329 netlist registers with no RTL name (among them the packer's buffer chain stages
  ``u_packer.g_buffer[0].g_chain[0].stage[0][*]``, whose RTL stores each stage as the complement of the one
  behind it, and registers that synthesis left with generated names such as ``u_packer._9035_``), 666 matched
  registers whose next state differs, and 2 undecided. equiv (final against synthesized netlist) and gatesim
  (the bench on both netlists) pass, so the difference lies between the RTL as sign-off reads it and the
  synthesized netlist. The cause is not found yet.
