=====================================================================
rel6: the gates' tree balanced by moves and flavours (release 1.3)
=====================================================================

rel6 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 58e1b6e, run again at 9575117 after the
routed ECO stopped (below). Its build folder
(``/var/cache/mud-rel6``, linked as ``build``, not committed) started as a copy of rel5's, whose stages up to
placement rel4 had built from an empty build folder (runs/rel5.rst); the stage keys kept synthesis, floorplan
and placement, and every stage from the clock tree on was rebuilt. The trials below ran on the same
placement. Every figure here names the run or trial that made it.

Why the clock power was over
============================

Release 1.2 (rel5) read 8.05 mW of clock power at TT for the workload against release 1.1's 7.22. Sign-off's
``power/instances.tsv`` of rel5's ``mud``, summed over the clock group of ``power/clocks.log`` and split by
where each cell stands:

.. list-table::
   :header-rows: 1

   * - cells (rel5, sign-off, TT, workload)
     - count
     - mW
   * - registers' tree buffers (free: they toggle on every cycle)
     - 420
     - 4.60
   * - gated subtree buffers
     - 923
     - 1.03
   * - BUFx2 delays ahead of the gates (free)
     - 525
     - 0.88
   * - gates' tree buffers of the builder (free)
     - 46
     - 0.45
   * - the builder's delay buffers on the gates' tree (free)
     - 41
     - 0.37
   * - macro clock buffers
     - 8
     - 0.20
   * - clock gates
     - 153
     - 0.10
   * - ``axil_clk``'s tree and root buffers
     - 35
     - 0.15
   * - the balance's root buffers
     - 3
     - 0.02
   * - the builder's dummy loads (``clkload*``, inverters mostly, which drive no net)
     - 900
     - 0.25
   * - clock group
     - 3,054
     - 8.05

Against release 1.1's tree, rel5's clock group ran 0.83 mW over, close to the 0.88 of its BUFx2 delays. The
builder clocks the 153 gates (104 and their clones) from a tree of its own and left them 44.6 ps before
to 56.3 ps after the free registers' mean at SS (the builder's output on rel5's placement, saved before the
balance by a copy of ``flow/cts_repair.tcl`` that wrote the database there and stopped; not committed). rel5's
balance delayed the free tree's root by three buffers (66.6 ps) to the latest gate, which left every gate early
and put 525 BUFx2 ahead of them, on the free side.

Trials at the tree stage
========================

Each trial ran ``mud_balance::run`` on that saved database (placement wires, clocks propagated), and its clock
power was estimated with ``scripts/clock_power_estimate.tcl``: the cells that drive clock nets and the gates at
TT, with rel5's sign-off activity by pin name and each gated buffer at its gate's GCLK activity. On rel5's own
tree-stage database the estimate reads 7.82 mW, and 7.84 on its final database, against sign-off's 8.05 there:
sign-off's clock group also holds the builder's 900 dummy loads (0.25 mW), which drive no net, so the
estimate ranks trees and does not replace sign-off.
The gates' offsets are from the free registers' mean at SS after the whole balance.

.. list-table::
   :header-rows: 1

   * - trial
     - what moves the gates
     - gates after the balance (ps)
     - delay buffers
     - estimate (mW)
   * - rel5's balance
     - root delayed to the latest gate, BUFx2 ahead of every early gate
     - -5.0 to +5.5
     - 528
     - 7.82
   * - trial-tapreg
     - gate clock pins moved to nets of the registers' tree (at most 2 gates a net, a sink within 10 um)
     - -4.8 to +32.9
     - 356
     - 7.35
   * - trial-tapgates
     - gate clock pins moved across the gates' tree (at most 3 a net a round, a sink within 25 um)
     - -5.0 to +11.1
     - 175
     - 7.09
   * - trial-hop
     - late gates up the gates' tree, one buffer at a time
     - -7.2 to +6.9
     - 186
     - 7.11
   * - trial-hopflavour (58e1b6e)
     - as trial-hop, then the faster or slower flavour on a gate's whole subtree
     - -9.4 to +8.5
     - 55
     - 6.83

- trial-tapreg. The arrivals before a move did not foretell those after it: after its first round of moves
  the gates lay -48.0 to +38.0 ps from the mean (they had been -44.6 to +56.3), while the free registers moved
  little (325.5 to 351.0 ps, mean +2.2 ps). A moved gate loads a net shared by other gates and registers, and
  the gates' tree loses loads under the gates that stay; which of the two weighed more was not separated. The balance then cannot bring
  a late gate back (it adds delay only, or drops its own buffers), so gates stayed up to 32.9 ps late.
- trial-tapgates. The same within the gates' tree: -30.6 to +26.9 ps after two rounds of moves, and the
  delay-buffer rounds then took turns on the same 25 gates (a buffer stepped one of them by more than twice
  its distance to the mean, and the next round took it back); 58e1b6e keeps a gate from being moved back the
  way an earlier round moved it.
- trial-hop. A late gate moves its clock pin to the input net of the gates'-tree buffer that drives it, only
  where that comes nearer the mean: 73 moves in three rounds and 22 buffers left without load removed, gates
  -44.6 to +31.8 ps. The root then took one buffer, and 185 BUFx2 followed.
- trial-hopflavour. After trial-hop's moves and the root buffer, 114 of 123 gates over 5 ps took the other
  flavour on themselves and their subtrees (-39.8 to +14.3 ps), which left 45 BUFx2. Most gated subtrees are
  RVT now (783 of 923 gated buffers). 58e1b6e is this trial.
- A sixth trial let a late gate move up even where that left it up to 40 ps early. The moves did not settle
  (gates to +44.6 ps after five rounds), the first delay-buffer step measured 6.5 ps instead of about 18, and
  the gates went to +68.6 ps; it was stopped and is not in the table.

How rel6 was run
================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 58e1b6e built the tree stage, routing and the routed
ECO, which stopped: the ECO's gate trim at 58e1b6e read a trimmed gate's registers again through
``mud_figures::gate_mean``, which followed every buffer of the gate's subtree to its output net and stopped on
the tree builder's dummy load ``clkload535`` (a BUFx12 with no output net) under
``u_packer/g_buffer[0]``'s gate. 9575117 reads every register's latency again after each gate's swap, as the
trim did up to 99acb80; ``gate_mean`` is left unused in ``flow/clock_figures.tcl``, a tree-stage input, which
changes with the next tree change. The same command on the clone moved to 9575117 kept every stage up to
routing by key and built the ECO and everything after it again. Release 1.3 is 9575117.

The tree stage
==============

``4_1_cts.log`` of rel6, at SS on placement wires:

- the builder left the gates -44.6 to +56.3 ps from the free registers' mean (335.6 ps), as on the saved
  database of the trials;
- 73 late gates moved up the gates' tree in three rounds, and 22 buffers left without load were removed
  (-44.6 to +31.8 ps);
- one buffer of 22.2 ps at the free tree's root;
- 114 of 123 gates over 5 ps took the other flavour on their subtrees (-39.8 to +14.3 ps);
- 45 BUFx2 ahead of gates (19.5 ps each at SS) and 9 buffers ahead of early gated leaves, then the flavour trim
  of 50 gates: -9.4 to +8.5 ps, and 1,645 clock cells held in place (rel5: 2,140).

The tree's clock figures (``4_clock_figures.txt``): clk registers 337.8 to 372.8 ps (spread 34.9; rel5 33.1),
hold buffers 1,638: 130 scan hop, 721 functional, 787 input port (rel5 1,940). The estimate of the clock
cells' power at TT is 6.88 mW (rel5's tree 7.82), with 45 BUFx2 (0.10 mW; rel5 525, 0.88), 34 of the builder's
delay buffers (0.39), and 783 of the 923 gated buffers RVT.

Routing and the routed ECO
==========================

After global route the flow read setup -2.4 ps (rel5 -3.0) and inserted 785 hold buffers (rel5 1,063).
Routing then moved the gates further from the free mean than in rel4 and rel5: the ECO read them up to
+31.4 ps at SS on the extracted wires (``u_seq/u_pivot/g_result[1]``'s gate). Its trim tried 32 gates over 10 ps
and kept 25 of them, 99 swaps (the gates -13.0 to +14.0 ps after it); setup on the flow's SDC went from -31.2 ps to
+2.0 with 48 Vt swaps (rel5: -13.8 to +2.1 with 52), and one slew took a faster driver. Hold on the flow's SDC
stayed 0.9 ps at SS (rel5 4.1 at FF after the ECO).

Final database
==============

Clock figures of the final database (``6_clock_figures.txt``, extracted parasitics at each corner, rising
edge), against release 1.1 (run10's final database, runs/run10.rst) and release 1.2 (rel5):

.. list-table::
   :header-rows: 1

   * - final database, SS
     - release 1.1
     - rel5 (release 1.2)
     - rel6 (9575117), release 1.3
     - target of the tree's release
   * - clk register insertion, min to max (spread)
     - 323.4 to 448.0 ps (124.6)
     - 372.7 to 407.5 ps (34.8)
     - 324.7 to 359.6 ps (35.0)
     - at most 50 ps: met
   * - gates' means against the free registers' mean
     - not measured
     - -7.0 to +9.5 ps, 0 of 153 over 15
     - -13.0 to +14.0 ps, 0 of 153 over 15
     - within 15 ps: met
   * - the same at FF
     - not measured
     - -10.9 to +3.4 ps
     - -16.0 to +12.7 ps, 2 over 15
     -
   * - clock gates' clock pins
     - 126.8 to 371.9 ps
     - 256.9 to 338.1 ps
     - 173.2 to 290.4 ps
     -
   * - macro clock pins
     - 400.3 to 412.9 ps
     - 401.7 to 419.4 ps
     - 356.7 to 371.8 ps
     -
   * - axil_clk registers
     - 381.6 to 385.8 ps
     - 404.0 to 407.2 ps
     - 360.7 to 364.1 ps
     -
   * - hold buffers at the top (release 1.1's count)
     - 1,912 (676 scan hop, 51 functional, 1,185 input port)
     - 1,560
     - 1,303
     - below 1,912: met by that count
   * - hold buffers, all (scan hop, functional, input port)
     - not counted
     - 3,003 (375, 1,474, 1,154)
     - 2,423 (333, 1,128, 962)
     -
   * - cells (fill, tap and decap aside), cell area
     - 87,552
     - 87,884, 12,731.3 um2
     - 86,847, 12,652.8 um2
     -

The insertion is 45 ps shorter than rel5's: one buffer at the free tree's root instead of three, and seven of
the builder's delay buffers gone with the gates' tree's branches that the moves left without load.

Sign-off
========

::

    rel6  SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rel6  SIGNOFF PASS mud_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` writes the figures (runs/signoff.csv, from rel6) rather than
comparing them.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.1 (rel2), ``mud`` / ``mud_eco``
     - rel5, ``mud`` / ``mud_eco``
     - rel6, ``mud`` / ``mud_eco``
   * - setup, worst (SS, func)
     - +2.4 / +2.5 ps
     - +2.1 / +2.3 ps
     - +2.0 / +2.4 ps
   * - hold, worst (all corners and modes)
     - +4.7 / +4.7 ps
     - +2.6 / +1.3 ps
     - +1.7 / +2.5 ps
   * - port skew (``port_skew_ns``, at most 50)
     - 43.1 ps
     - 21.1 / 21.1 ps
     - 20.7 / 20.7 ps
   * - clock skew (``clock_skew_ns``)
     - not recorded
     - 34.8 ps
     - 36.2 / 36.2 ps
   * - power, workload at TT
     - 88.33 / 88.07 mW
     - 89.19 / 88.94 mW
     - 88.20 / 87.94 mW
   * - of which clock (``clock_power_mw``, target not above 7.22)
     - 7.22 / 7.21 mW
     - 8.05 / 8.04 mW: missed
     - 7.11 / 7.11 mW: met
   * - of which leakage
     - 1.116 / 1.091 mW
     - 1.125 / 1.100 mW
     - 1.118 / 1.092 mW
   * - static IR, worst rail
     - 1.10%
     - 1.14%
     - 1.13% / 1.13%
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass

Clock power against rel5, by sign-off's ``power/instances.tsv`` over the clock group of ``power/clocks.log``
(``mud``), in mW: the registers' tree 4.60 in both (420 buffers); BUFx2 ahead of the gates 0.10 (45; rel5 0.88,
525); the gates' tree 0.35 (31 buffers; rel5 0.45, 46) and the builder's delay buffers on it 0.39 (34; rel5
0.37, 41); gated subtree buffers 0.94 (932, most RVT; rel5 1.03, 923); clock gates 0.13 (0.10); the builder's
dummy loads 0.25, macro clock buffers 0.20 and ``axil_clk``'s buffers 0.14 (0.15) about as before; the root
buffer 0.01 (0.02). The estimate at the tree stage read 6.88 mW, 0.23 below sign-off's 7.11, close to the
0.25 of the dummy loads that it leaves out.

The worst hold is again the port path at FF, ``scan_in[8]`` into the SI pin of
``u_packer/g_buffer[0].g_chain[0].stage[5][15]``, 1.7 ps in ``mud``. The port's input delay counts from a
reference register: sign-off takes at each corner the register nearest that corner's mean, here
``u_seq/u_pivot/mul_carry[0][13]`` at FF (clock at 186.2 ps), while the capturing register is clocked at
214.1 ps. The flow's constraints, written once at global route with both corners loaded, took
``u_antenna/out_data[221]``, and rel5's flow and sign-off likewise differed (``g_diagonal[3].value[21]``
against ``operand_a[1][19]``), so the flow's hold repair does not see sign-off's figure for port paths
(rel5: the flow's worst hold after the leakage ECO 4.1 ps, sign-off's 1.3 on this path). Not mended in this
release.

Leakage ECO
===========

.. list-table::
   :header-rows: 1

   * - figure, TT
     - release 1.1 before / after
     - rel5 before / after
     - rel6 before / after
   * - standard-cell leakage (``eco_leakage.txt``)
     - 119.37 / 85.35 uW
     - 128.82 / 95.22 uW
     - 119.73 / 85.97 uW
   * - SLVT, LVT, RVT (the ECO's count)
     - after: 2.1%, 12.6%, 85.2% (own check)
     - 3.2/21.8/75.0% to 2.3/12.9/84.8%
     - 3.2/20.7/76.1% to 2.3/11.8/85.9%
   * - cells swapped
     - 9,187 (rel2)
     - 9,204
     - 9,130

Own checks
==========

``scripts/own_checks.sh`` on both final databases in rel6: 8 passed, 0 failed (Vt mix, floorplan and scan
shift through all 16 chains on each database, the known control outputs and the update-loop bound). rel6's Vt
mix by the own check: ``mud`` SLVT 2,766 (3.2%), LVT 18,002 (20.7%), RVT 66,079 (76.1%); ``mud_eco`` SLVT
1,962 (2.3%), LVT 10,254 (11.8%), RVT 74,631 (85.9%), of 86,847 cells.

Times: the first ``make signoff`` 03:32 to 05:22 (tree stage 18 min, global route 26 min, detailed route
63 min), stopped in the routed ECO; the second 05:35 to 06:41 (ECO, final, leakage ECO, both sign-off
runs and the own checks).

Views
=====

``make views`` in rel6's clone while its sign-off ran (the stages kept by key, the views written from the
leakage ECO's database): the view check passed (every port in both views with the clocks marked, setup and
hold on every read input and clock-to-output on every driven output, FF clock-to-output 0.51 to 0.59 of SS on
all 651 outputs). Clock-to-output at 10 fF: 488.6 to 902.2 ps at SS, 273.0 to 524.9 ps at FF (rel5: 531.5 to
944.8 and 297.9 to 547.5). Clock tree path arcs, rising edge, min to max: ``clk`` 287.3 to 345.9 ps at SS and
170.7 to 220.4 ps at FF (rel5: 333.4 to 392.4 and 200.7 to 248.8); ``axil_clk`` 349.6 to 360.5 ps and 212.0 to
218.8 ps. Pins by edge and layer are those of release 1.1. The views are not committed; the figures are in
doc/integration.rst.

Picture
=======

``runs/mud_rel6.png`` is rel6's ``6_final.png``, reduced by
``convert 6_final.png -resize 640x -colors 256 PNG8:runs/mud_rel6.png``.
