==============================================
run4: the tree, routing, ECO and sign-off again
==============================================

run4 took run3's placement through the changes that answer run3's failing items. A clean checkout of 4119ab7
with a copy of run3's build folder ran ``make signoff NUM_CORES=12``: synthesis, floorplan and placement were
kept by their stage keys, and the tree, routing and everything after them were built again. What changed
since run3's 11d212c:

- Each macro gets a clock buffer of its own beside the leaf of its nearest register (``flow/cts_repair.tcl``),
  for run3's clock-pin slew. 86c486f's early-leaf buffers and branch moves (``flow/clock_gates.tcl``), for
  run3's port skew, run here for the first time.
- Slew is repaired after global routing with a 40% margin (``flow/global_route.tcl``), for run3's 220 slews.
- The ECO stage swaps cells on failing setup paths to a faster Vt before any repair that needs new wires
  (``flow/eco.tcl``, e6883c6).

During detailed routing the checkout was moved by fast-forward to c3fb9ab, which brings the ECO's Vt swaps
(e6883c6). The ECO's first detailed routing then stopped with DRT-1231 (below), and the checkout moved on to
ec137a1, which answers it. Between 4119ab7 and ec137a1 nothing that the tree and routing stages read changed,
and both were kept by their keys. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran the
ECO, the final stage and sign-off.

Clock trees (34 minutes)
========================

``flow/cts_repair.tcl`` hung the twelve macro clock pins on eight new buffers::

    [INFO FLW-0922] u_seq/u_pstore/g_bank\[1\].u_bank/u_macro/wclk on clkbuf_macro_5, beside clknet_leaf_79_clk_regs, 3.9 um from its nearest register
    [INFO FLW-0922] u_seq/u_pstore/g_bank\[1\].u_bank/u_macro/rclk on clkbuf_macro_5, beside clknet_leaf_79_clk_regs, 4.0 um from its nearest register

``flow/clock_gates.tcl`` changed 36 clock gates and put 55 delay buffers (22.7 ps each at SS) ahead of early
leaves; it moved the two antenna-bus branch registers that failed port skew in run3 down their branch
(``u_antenna/out_data[54]`` to -24.6 ps of the mean, ``u_antenna/first_data[54]`` to -20.4 ps). 13 root
buffers on ``axil_clk`` brought the clocks' mean arrivals within 4.7 ps. Repair took setup from -98.6 ps over
739 endpoints to +0.002 ps, and hold from 3,995 endpoints to +10.0 ps. The repair's own line reads
``Inserted 565 hold buffers``, but ``4_1_cts.odb`` holds 6,372 instances named ``hold*`` against 2 in
``3_place.odb``: the tree stage added 6,370 (+2.7% area). The earlier records took the 565 from the log line.

Global route (52 minutes)
=========================

No overflow; resources used M2 60.1%, M3 38.1%, M4 48.1%, M5 11.5%, M6 35.7%, M7 0.6%, as in run3. With the
40% margin the slew repair met 930 violations on global-route wires (run3: 62) and inserted 718 buffers with
589 resizes (+0.6% area, 570 s). Setup repair then went from 867 endpoints to -7.25 ps (TNS -0.021 ns, one
endpoint, ``u_seq/u_pivot/d_acc[63]``; run3 -11.7 ps), and hold to +10.0 ps with 663 buffers. 61%
utilization of the core.

Detailed routing (12 threads)
=============================

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
   * - 1
     - 38.6
     - 20,359 (run3: 20,409)
   * - 2
     - 51.9
     - 2,242
   * - 3
     - 26.8
     - 1,222
   * - 4
     - 11.9
     - 31
   * - 5
     - 0.6
     - 0

The stage took 2 hours 20 minutes, peak memory 34.0 GB.

ECO
===

On the extracted wires at both corners the routed database read::

    [INFO FLW-0940] routed: worst setup slack -25.6 ps (10 endpoints), worst hold slack 1.3 ps (0 endpoints), 1 slew and 0 capacitance violations
    [INFO FLW-0940] after 16 Vt swaps: worst setup slack 2.3 ps (0 endpoints), worst hold slack 1.3 ps (0 endpoints), 1 slew and 0 capacitance violations

Setup at SS came out 18 ps worse than at global route (run3: 3.5 ps better), and the 40% margin left one slew
violation against run3's 220. The Vt swaps met setup without a new wire. The slew repair then inserted 9
buffers in 5 nets and hold repair to its 3 ps margin 3 buffers, so 12 cells had to be routed. The first
detailed routing of the ECO (19 nets) stopped 13 minutes into its first pass::

    [ERROR DRT-1231] Pin u_seq/u_pivot/positive_mask\[0\]$_DFF_P_/SI does not have access point

The register was not changed or moved by the ECO. ec137a1 routes the signal nets of cells within 0.5 um and
a row of a new cell again as well (61 cells, 144 nets in all), and on DRT-1231 removes the wires of the
failing pin's net and routes once more. In the rerun the same pin stopped the first routing at the same
point; the second routing passed it.

ECO, second and third tries
===========================

In the next session ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` reran the ECO from the kept routed
database. The swaps and repairs came out as before (12 cells, 61 beside them, 144 nets). Each routing of the
ECO walked the whole die, as a full routing does (about 55 minutes a pass on 8 threads):

- First try: DRT-1231 on ``positive_mask[0]/SI`` again, 22 minutes in.
- Second try, without that net's wires: pass 1 ended with 1,523 violations (the partial first try's included)
  after 55 minutes, pass 2 with 1,091 after about 43; pass 3 stopped with DRT-1231 on another untouched pin::

    [ERROR DRT-1231] Pin u_seq/g_lane\[1\].u_lane/partial_tag\[6\]$_DFF_P_/SE does not have access point

- The third and last try was stopped 2 hours 35 minutes after the ECO had started.

Pin access itself found an access point for every pin (``#stdCellPinNoAp = 0`` in each try), so the error
comes later, when a pass reroutes a region. The cause inside the router is not known.

36ec7e3 mends slew by the driver's faster flavour and hold by a slower flavour before any repair that adds
cells. The one slew left could not be mended so: it is at a port buffer's input, driven by the port itself::

    input485/A                            320.00  389.72  -69.72 (VIOLATED)
    [INFO FLW-0947] slew over its limit at input485/A

``input485`` buffers ``ant_in_data[229]`` and stands 200 um from its pin on the west edge, beside the
registers it feeds; 13 of the 309 input buffers stand more than 140 um from their pins. That is a placement
fault: the port buffers belong at their pins, and the long net belongs behind them, where the slew repair can
buffer it.

0a56567 adds ``make eco ECO_NEW_CELLS=0``, an ECO of swaps alone that leaves what they cannot mend to
sign-off. run4 finished with it: its checkout took ``flow/eco.tcl`` of 0a56567 and the Makefile's ``eco``
rule of the same commit, all else at ec137a1, and ran ``make signoff NUM_CORES=4 ECO_NEW_CELLS=0
SIGNOFF_ARGS=--record``::

    [INFO FLW-0940] after 0 faster drivers on slews: worst setup slack 2.3 ps (0 endpoints), worst hold slack 1.3 ps (0 endpoints), 1 slew and 0 capacitance violations
    [WARNING FLW-0948] ECO_NEW_CELLS=0: setup 2.3 ps, hold 1.3 ps and 1 slew or capacitance violations are left
    [INFO FLW-0945] 16 cells swapped to another flavour; no wire changed

Final stage and sign-off
========================

The final stage (fill, extraction, report and GDS) took about 15 minutes, and the whole sign-off run 51
minutes, beside run6's detailed routing on 11 threads (the machine went 14 GB into swap)::

    SIGNOFF FAIL mud (not signed off): 24 passed; failed: slack, clocks, record; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - run3
     - run4
   * - setup, worst (SS, func)
     - -8.2 ps, 4 endpoints
     - +2.3 ps
   * - hold, worst (FF)
     - +0.5 ps
     - +1.8 ps
   * - slew over Liberty's limit at SS
     - 220 pins
     - 1 pin (``input485/A``, 389.7 ps)
   * - port skew at SS (``clk``, at most 50 ps)
     - 66.9 ps, 2 registers over
     - 37.7 ps, none over
   * - clock-pin slew at TT (at most 60 ps)
     - 90.8 ps, 10 pins
     - 67.2 ps, 10 pins
   * - static IR, VDD and VSS
     - 0.67%, 0.68% (fed over all M9 straps)
     - 1.14%, 1.02% (fed at the bump landings)
   * - power, workload at TT
     - 87.2 mW
     - 87.5 mW
   * - rtl: registers that differ
     - 2,996 of 10,343
     - 3,147 of 10,323

slack, record and the port-skew item of clocks failed only on their pending rows, which the run showed to
be met; the rows are removed, and ``runs/signoff.csv`` holds the run's 16 figures. The own checks on the
final database passed (Vt mix SLVT 3.3%, RVT 76.7%; floorplan; known control outputs; update loop bound; scan
shift through all 16 chains).

What still fails:

- Clock-pin slew at TT: all ten pins hang on one leaf behind the clock gate ``u_ingest/g_slot[3].u_gate``.
  The leaf buffer ``clkbuf_2_1__f_u_ingest/g_slot[3].slot_clk`` stands at x = 63.1 um, while its 11 sinks
  spread from x = 22.3 to 51.6 um, so its wire reaches 41 um past the nearest sink. The tree step had sized
  the gate to ICGx4 and fed it ahead of a delay buffer; the leaf buffer's place is the builder's.
- The slew at ``input485/A``, above (24cce54 and f2e55ce, not yet through a routed layout).
- The rtl check, whose cause is the synthesis that run6 replaces.

run5: the synthesis that keeps register names, to the tree
==========================================================

Beside run4, a checkout with 0a5e22e's synthesis, floorplan, placement and tree inputs (the same files; its
commit was rebased before landing) ran ``make place NUM_CORES=3`` and ``make cts NUM_CORES=3`` from an empty
build folder, to see what the canonicalize hook does to the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run3 and run4
     - run5
   * - placed cells
     - 79,259
     - 79,963
   * - setup at SS, placed
     - -6.8 ps (TNS -0.095 ns)
     - -4.8 ps (TNS -0.015 ns)
   * - cell area, placed
     - 11,705.9 um2
     - 11,668.6 um2
   * - clock gates changed, leaf delay buffers
     - 36, 55
     - 44, 3
   * - ``clk`` latency at SS, min to max (``4_clock.txt``)
     - 183 to 474 ps
     - 168 to 519 ps
   * - hold buffers after the tree (``hold*`` instances added by the stage; the log line ``RSZ-0032`` in brackets)
     - 6,370, +2.7% area (565)
     - 7,942, +3.3% area (5,707)
   * - setup after the tree
     - +0.002 ps
     - +0.007 ps

Placement is slightly better, but the tree is not: ``clk``'s spread grew by 61 ps and hold repair added 25%
more buffers. (This record first said ten times as many: it compared the two runs' ``RSZ-0032`` lines, which
fall far short of the buffers that the stage adds; counted in the databases, run3 added 6,472 and run4 6,370.)

The latest sink is an SRAM's clock pin, ``u_ingest/g_bank[0].u_ram/u_macro/clk`` at 519 ps. Its path,
read in ``4_cts.odb`` at FF with placement parasitics::

     47   61.6   14.8   21.5  234.4 ^ clkbuf_5_10__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
               219.3   72.7  307.1 ^ clkbuf_macro_0/A (BUFx12_ASAP7_75t_L)
      1   26.9   26.7   36.7  343.8 ^ clkbuf_macro_0/Y (BUFx12_ASAP7_75t_L)

The branch net ``clknet_5_10__leaf_clk_regs`` drove 47 loads with 61.6 fF, and its far end rose in 219 ps.
The tree builder gave it a few leaf buffers; ``flow/clock_gates.tcl`` then found 35 port registers of
``u_ingest`` on leaves 65 to 69 about 43 ps late and moved each to the net ahead of its leaf buffer, which is
that branch net::

    [INFO FLW-0934] port register u_ingest/stage_data[108]$_DFF_P_: 43.0 ps late, from clknet_leaf_65_clk_regs to clknet_5_10__leaf_clk_regs, ahead of clkbuf_leaf_65_clk_regs

The SRAM's own clock buffer (``flow/cts_repair.tcl``) hangs on the same net, so at FF the SRAM's
clock came 125 ps after that of the registers that feed it (352 ps against 227 ps at
``stage_data[0]``), and its 128 data and 8 address inputs drew hold buffers (``u_ingest/stage_data`` to
``wd_in``, -86 ps before repair). In run3 one register was moved so, in run4 none.

Fix (2a87964): a leaf with late port registers is fed from one buffer higher up instead (the leaf's buffer,
and a macro clock buffer beside it, take their clock from the net ahead of the buffer that feeds them), and the
change is kept only if the leaf's port registers come nearer the mean. No register moves onto a branch net.
run5 went on to global route unchanged, for its figures; run6 builds the tree again with the fix.

run5's global route (52 minutes, 7 threads, at d6e6ef1, whose routing inputs are those of b32af69) ended
without overflow, with the same layer use as run4 (M2 61.5%, M4 50.3%, M6 35.5%). The slew repair at the 40%
margin found 986 pins, resized 666 cells and added 724 buffers; timing repair then left setup at -3.63 ps
(TNS -0.006 ns, against run4's -7.25 ps) and added 118 hold buffers. run5 was not routed further.
