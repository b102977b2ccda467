===================================================
run6: the name-keeping synthesis with a mended tree
===================================================

run6 is run5's synthesis, floorplan and placement (0a5e22e's inputs) with the tree built again at 2a87964,
which feeds a leaf with late port registers from one buffer higher up instead of moving the registers onto
the branch net (runs/run4.rst, run5). The build folder was a copy of run5's up to placement; a clone of
2a87964 ran ``make cts`` (6 threads), kept synthesis, floorplan and placement by their keys, and went on to
global routing. Detailed routing, the ECO, the final stage and sign-off follow from ``make signoff
NUM_CORES=11 SIGNOFF_ARGS=--record`` in the same checkout.

Its floorplan, taken from run5, was sized by ``flow/outline.tcl`` from the new synthesis: core 217.728 x
136.080 um, against the 217.296 x 135.810 um frozen with the RTL. From f7f093c the frozen outline stands in
``flow/config.mk``, so run6 measures the synthesis and the tree's changes; it is not the layout to sign off.

Clock trees (40 minutes)
========================

The new step moved five leaves, each kept because its port registers came nearer the mean::

    [INFO FLW-0934] leaf clknet_leaf_67_clk_regs: 12 port registers, at worst 55.8 -> 8.5 ps from the mean, its buffer clkbuf_leaf_67_clk_regs and 1 macro clock buffer(s) now fed ahead of clkbuf_5_10__f_clk_regs
    [INFO FLW-0934] leaf clknet_leaf_69_clk_regs: 2 port registers, at worst 57.8 -> 19.1 ps from the mean, its buffer clkbuf_leaf_69_clk_regs and 1 macro clock buffer(s) now fed ahead of clkbuf_5_10__f_clk_regs

The others were leaves 65 (47.0 to 17.9 ps), 68 (42.6 to -5.1 ps) and 91 (52.7 to 9.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run5 (old step)
     - run6
   * - port registers moved onto a branch net
     - 35
     - 0 (five leaves fed one buffer higher)
   * - clock gates changed, leaf delay buffers
     - 44, 3
     - 14, 3
   * - ``clk`` latency at SS, min to max (``4_clock.txt``)
     - 168 to 519 ps (an ingest SRAM)
     - 168 to 484 ps (a register file's ``rclk``)
   * - hold buffers after the tree (``hold*`` instances)
     - 7,942, +3.3% area
     - 7,055, +3.0% area
   * - setup after the tree
     - +0.007 ps
     - +0.007 ps

Global route (54 minutes)
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - run4 (old synthesis)
     - run5
     - run6
   * - overflow
     - 0
     - 0
     - 0
   * - M2, M4, M6 use
     - 60.1%, 48.1%, 35.7%
     - 61.5%, 50.3%, 35.5%
     - 61.1%, 49.9%, 35.2%
   * - slews repaired at the 40% margin (pins, buffers)
     - 930, 718
     - 986, 724
     - 1,009, 736
   * - setup at SS after repair (TNS)
     - -7.25 ps (-0.021 ns)
     - -3.63 ps (-0.006 ns)
     - -2.55 ps (-0.009 ns)
   * - hold buffers added
     - 663
     - 118
     - 240
   * - instances
     - 93,720
     - 95,795
     - 95,154

Detailed routing (2 hours 30 minutes, 11 threads)
=================================================

``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` at 2a87964 routed in seven passes, 20,633, 2,397, 1,267,
12, 4, 4 and 0 violations, with run4's sign-off run beside it for most of the time (peak memory 32.0 GB).

ECO
===

The run was stopped once routing had been stamped, and its checkout moved to 225c553, whose stages up to
routing have the same inputs, so that the ECO could be swaps alone (``ECO_NEW_CELLS=0``)::

    [INFO FLW-0940] routed: worst setup slack -14.8 ps (16 endpoints), worst hold slack -1.4 ps (2 endpoints), 3 slew and 0 capacitance violations
    [INFO FLW-0940] after 16 Vt swaps: worst setup slack 3.5 ps (0 endpoints), worst hold slack -1.4 ps (2 endpoints), 3 slew and 0 capacitance violations
    [INFO FLW-0947] slew over its limit at input564/A
    [INFO FLW-0947] slew over its limit at input808/A
    [INFO FLW-0947] slew over its limit at u_antenna/first_data[204]$_DFF_P_/D
    [INFO FLW-0940] after 1 faster drivers on slews: worst setup slack 3.5 ps (0 endpoints), worst hold slack -1.4 ps (2 endpoints), 2 slew and 0 capacitance violations

The hold swaps then aborted in OpenSTA (``sta::Path::prevArc``, SIGABRT): they read the points of a path found
before an earlier swap. c2ba4d7 reads every candidate before swapping. The ECO ran again with ``flow/eco.tcl``
of c2ba4d7 and ``signoff/pending`` of the same commit copied into the checkout, the rest at 225c553:
``make signoff NUM_CORES=12 ECO_NEW_CELLS=0 SIGNOFF_ARGS=--record``.

::

    [INFO FLW-0940] after 1 slower cells on hold paths: worst setup slack 3.5 ps (0 endpoints), worst hold slack -0.3 ps (1 endpoints), 2 slew and 0 capacitance violations
    [WARNING FLW-0948] ECO_NEW_CELLS=0: setup 3.5 ps, hold -0.3 ps and 2 slew or capacitance violations are left
    [INFO FLW-0945] 18 cells swapped to another flavour; no wire changed

Sign-off
========

The final stage and the whole sign-off run took about an hour::

    SIGNOFF FAIL mud (not signed off): 24 passed; failed: rtl, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run4 (old synthesis)
     - run6
   * - rtl: registers and macro inputs
     - 3,147 of 10,323 registers differ
     - every point matched (73 of 34,309 compare points rest on 20,000 random cycles)
   * - setup, worst (SS)
     - +2.3 ps
     - +3.5 ps
   * - hold, worst (FF)
     - +1.8 ps
     - -0.285 ps, 1 endpoint (a scan hop with no cell to slow)
   * - port skew at SS (``clk``, at most 50 ps)
     - 37.7 ps
     - 54.9 ps, 1 of 1,734 (``u_packer/out_free_words[8]``)
   * - clock-pin slew at TT (at most 60 ps)
     - 67.2 ps, 10 pins
     - 51.0 ps, none over
   * - slew over Liberty's limit at SS
     - 1 pin
     - 2 pins (``input564/A`` 367.5 ps, ``input808/A`` 354.4 ps)
   * - static IR, VDD and VSS, at the bump landings
     - 1.14%, 1.02%
     - 1.25%, 1.37%
   * - power, workload at TT
     - 87.5 mW
     - 87.4 mW
   * - cells, final
     - 89,802
     - 91,229

rtl failed only on its two pending rows, which the run showed to be met: the synthesis of 0a5e22e matches the
RTL register for register through layout. The new port-skew miss comes from 2a87964's own step: the five
leaves it fed from the branch net above theirs (``clknet_4_5_0_clk_regs``, now 9 sinks) made that net slower
and every other leaf under it later, among them ``u_packer/out_free_words[8]``'s (leaf 93, under
``clknet_5_11``). The step measures only the leaves it moves. ``runs/signoff.csv`` holds this run's figures.
