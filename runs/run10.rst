=====================================================================
run10: chain ends near the mean arrival (not finished)
=====================================================================

run10 is a whole ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at 5584016 from an empty build folder, on a
new machine (the build folders of run9 were lost with the old one). It carries one change against run9: after
the leaf-order re-cut, each scan chain's head and tail move to its own registers within 10 ps of their clock's
mean arrival at the tree stage (``flow/scan_reorder.tcl``, design review S8), since run9's port-skew miss
(60.8 ps at SS) was the last flop of chain 4 on a late gated leaf.

It had reached the second pass of detailed routing when this record was written, and its sign-off is not in.
The stages up to the clock tree are stamped in its build folder, so that a later run of the same inputs starts
at routing.

Figures so far
==============

- Synthesis and placement repeat run9's: 81,194 synthesized cells, 80,452 placed, setup -8.8 ps at SS after
  placement, hold +10.3 ps.
- Clock tree (``4_1_cts.log``): 32 chain ends moved, and every chain now begins and ends within 9.6 ps of
  its clock's mean arrival at the tree stage. The leaf-order re-cut left 1,168 of 10,769 hops across leaves
  (7,227 before). Chain lengths 707 or 708 (clk) and 168 (axil_clk), as before. 13 root buffers of
  ``axil_clk`` bring clk to -6.1 ps after it at SS.
- Clock figures of the tree stage (``4_clock_figures.txt``, estimated wires, rising edge)::

    clock clk slow registers: count 10619 min 332.8 p1 337.1 mean 379.7 p99 441.0 max 459.4 spread 126.7 ps
    clock clk slow clock_gates: count 104 min 131.9 p1 132.0 mean 306.0 p99 382.4 max 382.5 spread 250.6 ps
    clock clk slow macros: count 12 min 412.8 p1 412.8 mean 417.3 p99 424.4 max 424.9 spread 12.1 ps
    clock axil_clk slow registers: count 170 min 387.2 p1 387.2 mean 388.4 p99 389.7 max 389.8 spread 2.6 ps
    hold buffers: 1229 of 84982 cells (1.4%, fill, tap and decap aside)

- Global route: repair from -37.2 ps to +0.044 ps setup (805 resized, 101 buffers), then 384 hold buffers to
  the 15 ps margin.
- Detailed routing on 12 threads: the first pass took 40 min (22,556 violations after it), the second 54 min
  (2,812). This machine routes at about a third of run9's speed (51 min for the whole of run9's detailed
  routing), so the whole run takes well over four hours here.

The port-skew and rtl rows stay in signoff/pending until a finished run judges them.

Leakage ECO and sign-off of mud_eco
===================================

From 2d9c06c ``make signoff`` also builds the leakage ECO as a stage of its own (variant ``leakage``, keyed
after the final stage) and signs off ``mud_eco``; ``make views`` writes the hand-off from the ECO's database.
run10 started before that commit, so it builds and signs off ``mud`` alone.
