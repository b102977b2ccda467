==================================================
full-1: first full pass, stopped in the clock tree
==================================================

The RTL after the second area rework (pivot with registered Booth digits and carry-save rows, gated wide
registers, one P store port per lane) was taken by ``make signoff NUM_CORES=8`` in a clean checkout of
324655c. The machine stopped during the clock tree stage's timing repair, and the run's databases and logs
were lost with it. Its placement was repeated unchanged by full-2 in another clean checkout (the only change
between them renames scan-enable buffers), so the placement figures below are full-2's.

Synthesis gave 80,099 cells: two lanes 26,064, pivot 22,134, sequencer 9,150, reciprocal 6,654, packer
5,662, P store 2,965, antenna pipeline 2,116 and ingest 1,688.

Placement
=========

Timing-driven global placement was tried first and had not finished its first rebuffering round over about
77,000 nets after 20 minutes, so the run was stopped and restarted with ``GPL_TIMING_DRIVEN = 0``. Setup is now
repaired once after global placement, in ``flow/detail_place.tcl``, ahead of legalization.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (RTL 7f4c2aa, no repair)
     - full-1 and full-2 (repair before legalization)
   * - placed cells
     - 93,414
     - 79,259
   * - setup WNS at SS
     - -1,109.0 ps
     - -6.8 ps (-527 ps over 1,780 endpoints before repair)
   * - setup TNS
     - -1,137 ns
     - -0.095 ns
   * - hold WNS (ideal clocks)
     - +15.7 ps
     - +10.9 ps
   * - flops (scan)
     - 10,917 (10,913)
     - 10,800 (10,796)
   * - Vt share R / L / SL
     - 82.1% / 17.8% / 0.1%
     - 78.1% / 20.1% / 1.8%
   * - cell area
     - 13,284 um²
     - 11,705.9 um²
   * - utilization (free area)
     - 57.12% (51.97%)
     - 57.12% (51.34%)

Design repair took 258 s. The placed design meets the trial target of about -50 ps with 43 ps to spare.

Clock tree
==========

``flow/cts.tcl`` took the twelve macro clock pins off their nets before the tree was built, and
``flow/cts_repair.tcl`` joined each to the register leaf nearest to it, 0.1 to 7.2 um away. Timing repair on
the built tree started from about -60 ps and was still improving when the machine stopped.

Not run: the clock report, global and detailed routing, fill, the GDS and sign-off. ``flow/clock_report.tcl``
was later found to stop with ``-clocks`` in this OpenROAD build ("can't read clks"), so the stage would have
failed at its end, and the scan-enable buffers shared their names with their nets, which Icarus rejects in the
written netlist. Both were fixed before full-2.
