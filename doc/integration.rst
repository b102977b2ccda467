====================================
Balclutha-MUD integration notes
====================================

``mud`` is a flat hard macro. The SoC places eight instances, one for each 100 MHz carrier, in the row that
it shares with the FFT and cancellation blocks, and the instances share nothing. The ports and registers are
specified in *Balclutha-MUD interface*. This note lists what the SoC must provide for the block's sign-off to
hold.

The views and figures below are those of release 1.4 (run rel10), whose RTL keeps to the interface. Releases
1.0 to 1.3 differ from it in one rule: with CTRL.ENABLE = 0 they take a closed batch (STATUS.BUSY = 1) and hold
it without running until ENABLE is set, where the interface keeps the batch in the filling bank
(STATUS.INGEST_FULL = 1). Software for those releases that clears ENABLE must therefore not wait for BUSY to
fall while a batch may be closed.

Clocks
======

- ``clk`` (1.0 GHz) and ``axil_clk`` (500 MHz) must come from one source, with ``axil_clk`` divided by two
  and its rising edges on every other rising edge of ``clk``.
- At the block's ports the rising edges of the two clocks must be aligned within ±20 ps. The block's timing
  of the paths between the clocks allows exactly this skew and no more. These paths are inside the macro,
  so its Liberty model does not show them to chip timing, and the SoC must hold the skew by construction.
- Both clocks must run during reset, because each reset is synchronized on its own clock.
- In ``shift`` the tester drives both clock ports at 200 MHz with ``test_mode`` = 1.

Resets
======

- ``rst_n`` and ``axil_rst_n`` may change at any time and may be asserted alone. Each must stay low for at
  least four rising edges of its own clock.
- A core reset alone leaves the registers as they are, and an AXI4-Lite reset alone lets the core finish its
  work and then stop with ENABLE = 0. Software must set ENABLE again after an AXI4-Lite reset. Until then a
  closed batch that the engine has not taken waits in the filling bank (STATUS.INGEST_FULL = 1, BUSY = 0).

Neighbours
==========

- Pins are on three edges: antenna bus in and channel stream on the west, bus out and filter stream on the
  east, and AXI4-Lite, ``irq``, clocks, resets and scan on the north. The south edge has none. ``make views``
  writes each pin's edge, layer and place along its edge to ``build/views/pins.txt`` (``flow/pins.tcl``). The
  pins are placed at the floorplan and do not move after it. ``make views`` on the release database (run rel10,
  the ECO's database) gave:

  .. list-table::
     :header-rows: 1

     * - edge
       - M4
       - M5
       - M6
       - ports
     * - west
       - 302
       -
       - 358
       - antenna bus in (529), channel stream (131)
     * - east
       - 370
       -
       - 227
       - antenna bus out (529), filter stream (68)
     * - north
       -
       - 145
       -
       - AXI4-Lite, ``irq``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     * - south
       -
       -
       -
       - none

- The antenna bus has a latency of exactly two ``clk`` cycles: ``ant_out_valid`` at cycle t is
  ``ant_in_valid`` at cycle t − 2 on every cycle, and data and tag follow whenever it is 1 and hold the last
  valid beat while it is 0 (*Balclutha-MUD interface*, Antenna bus). The pipeline has no reset and ignores
  both resets, so the FFT block and the cancellation block see the same two-cycle delay in reset too.
- The port budgets of *Balclutha-MUD interface* assume that the neighbour drives every input through a
  BUFx4_ASAP7_75t_R equivalent and loads every output with no more than 10 fF. The AXI4-Lite budgets are
  taken against ``axil_clk``.
- The FFT block must drive ``ant_in_valid`` to a known value whenever ``clk`` runs, because the antenna
  pipeline has no reset.
- The channel source must hold its beat while ``ch_tready`` is 0, and expects ``ch_tready`` to fall after
  every packet and while ENABLE is 0.
- The cancellation block, as the sink of ``flt_``, must accept gaps in ``flt_tvalid`` within a PRB, drop a
  packet that is not 72 words long, and discard an open packet when a word with ``flt_tuser`` = 1 arrives. A
  core reset of this block cuts a packet off, and these two rules deliver the first complete PRB after it.

Power
=====

- The block has one supply pair, VDD (0.7 V nominal; 0.63 V at SS, 0.77 V at FF) and VSS. Its grid uses M8
  and M9 as its upper mesh, and signals stay on M1 to M7. The abstract gives VDD and VSS as the M9 straps.
- The analysis assumes that each rail is fed at bump sites on a 40 um grid over the block, each site landing
  on a 10 um segment of the block's M9 strap for that rail (``signoff/power_sources.toml``, written by
  ``make power-sources``). A coarser bump grid or a shorter landing makes the block's figure optimistic.
- The macro powers in the analysis are 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per 64x64 macro.
- The block's own static IR drop, at the workload power below and fed at those sites, is 1.31% (9.19 mV)
  of the supply at the worst rail, VSS (VDD 1.19%, 8.35 mV; sign-off ``ir`` in run rel10, release 1.4, on
  ``mud``; 1.31%, 9.17 mV on ``mud_eco``). The limit is 2% per rail from the bumps down to the cells.
  In the SoC the drops of the levels add: the drop of the SoC's own grid and package between the bump and the
  block's M9 landing comes on top of the block's, so the SoC must keep its share within 2% less the block's
  figure (0.69% at these figures). Where the bumps land directly on the block's straps, as the analysis
  assumes, the SoC's share is the package alone.
- Power at TT for the workload (bench ``+test=workload``, sign-off ``power`` in run rel10, release 1.4):

  .. list-table::
     :header-rows: 1

     * - database
       - total
       - clock
       - leakage
     * - ``mud`` (final, before the leakage ECO)
       - 88.19 mW
       - 7.17 mW
       - 1.116 mW (standard cells alone 121.80 uW, by the ECO's report)
     * - ``mud_eco`` (handed off)
       - 87.94 mW
       - 7.16 mW
       - 1.091 mW (standard cells alone 87.74 uW, by the ECO's report)

- The macros' power is the typical figure above at every corner, since the kit's SRAM and register-file
  views are typical only. Leakage at SS is about seven times that at TT.
- Vt mix of the standard cells (fill, tap and decap aside), counted by ``scripts/check_vt.tcl``:

  .. list-table::
     :header-rows: 1

     * - database
       - SLVT
       - LVT
       - RVT
     * - ``mud`` (final, run rel10)
       - 3.3%
       - 23.1%
       - 73.5%
     * - ``mud_eco`` (handed off, run rel10)
       - 2.4%
       - 13.2%
       - 84.4%

Test
====

- Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 runs on ``axil_clk`` and chains
  0 to 14 on ``clk``.
- ``test_mode`` holds both resets inactive, and ``scan_en`` selects shift. Both must be 0 in functional
  operation.

Views
=====

``make views`` builds the leakage ECO's database as ``make eco-leakage`` does (the final database with Vt swaps
only, signed off as ``mud_eco``), writes the hand-off from it to ``build/views/`` and ends with the view check
below. The SRAM and register-file views of the kit are typical only, so every figure that
rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mud.gds``
     - the ECO's GDS. The cells of the eight SRAM and register-file macros are empty, because the kit gives
       these macros as abstracts and timing models only.
   * - ``mud.lef``
     - the abstract (``write_abstract_lef -bloat_occupied_layers``). It has the signal pins on the west, east
       and north edges, VDD and VSS as the M9 straps, and blockages on M1 to M9 that cover the block from its
       lowest shape, 0.181 um above the south edge, to the north edge.
   * - ``mud_ss.lib``, ``mud_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C). Every arc into or out of a macro rests on the
       kit's typical-only SRAM and register-file views and is an estimate.
   * - ``pins.txt``
     - each signal pin's edge, layer and place along its edge (``flow/pins.tcl``)
   * - ``mud.v``
     - the ECO's netlist for timing and simulation, without fill, decap and tap cells and without supply ports
   * - ``mud.spef``
     - the parasitics of the final database, for both corners (the ECO changes no wire)
   * - ``mud_func.sdc``, ``mud_shift.sdc``
     - the constraints of each mode as sign-off reads them, written out on the ECO's database

Timing models
-------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session that loads its own corner alone
(``flow/views.tcl``), with the extracted parasitics of the final database on the ECO's cells. With both corners in one session the
fast view takes the slow corner's delays. On an earlier routed database such a view had clock-to-output delays
of 0.97 to 1.00 times the SS view's, against 0.52 to 0.65 from a session with the fast corner alone.

- The constraints are the functional ones, read through ``constraints/mud_views.sdc`` without
  ``set_driving_cell``. ``write_timing_model`` adds an input's driving cell to every arc from that input, the
  clock ports' included, while the SoC times its own drivers into the block.
- ``scan_en`` and ``test_mode`` are left free, as in the implementation flow, so that they keep their setup and
  hold arcs and one view serves both modes. ``test_mode`` also reaches ``irq``, ``ch_tready``, ``flt_tvalid``
  and five AXI4-Lite handshake outputs as combinational arcs, through the reset gating of
  ``mud_reset_sync``.
- The views hold no OCV derate and no clock uncertainty: an SS view written once more with the derates at 1.0
  and the uncertainty at 0 came out the same. The SoC applies its own to the block's arcs.
- ``rst_n`` and ``axil_rst_n`` have a setup arc alone, because the block's SDC sets no hold check on them.
  The 35 inputs that no logic reads (address bits 1:0, write data above bit 3, strobes of lanes 1 to 3) and
  the four tied response outputs have pins without arcs.
- ``write_timing_model`` writes VDD and VSS as plain input pins. ``flow/views.tcl`` turns them into supply
  pins at the corner's nominal voltage (0.63 V at SS, 0.77 V at FF).
- Each output pin's capacitance is the wire of its net inside the block, and the delay tables are indexed by
  that wire and the SoC's load together.

The clock pins carry the insertion delay from the port to the registers and macros as clock tree path arcs.
From ``make views`` on the release database (run rel10, release 1.4), the rising edge's ``min_clock_tree_path``
and ``max_clock_tree_path`` values:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, min to max
     - FF, min to max
   * - ``clk``
     - 306.1 to 368.2 ps
     - 179.5 to 227.6 ps
   * - ``axil_clk``
     - 370.8 to 388.1 ps
     - 224.6 to 236.6 ps

The SoC's clock tree must allow for these latencies, and for the ±20 ps between the two clock ports of
*Clocks* above.

Parasitics
----------

The kit has one set of extraction rules (``rcx_patterns.rules`` holds a single model), so SS and FF have the
same parasitics, and the hand-off carries one SPEF rather than two identical files. It is the final stage's
extraction (``6_final.spef``), which the Liberty views are made from too. The SoC reads it at each corner.

Constraints
-----------

``mud_func.sdc`` and ``mud_shift.sdc`` are ``constraints/mud_func.sdc`` and ``constraints/mud_shift.sdc`` as
sign-off reads them, with ``scan_en`` and ``test_mode`` held by case analysis in ``func``. ``flow/views_sdc.tcl``
reads each on the final database with its parasitics and writes it out with ``write_sdc``, so that every port
budget names its reference register and the files no longer need the sign-off helper. That session loads both
corners, so the reference register is the one nearest the mean clock arrival at both. Sign-off picks one for
each corner. The files are in ps and fF, like the kit's Liberty, and have no comments. The reasons for every
exception stand in ``constraints/``.

View check
----------

``scripts/check_views.sh`` reads both Liberty views and the netlist in OpenSTA. It fails when:

- a view misses a port of the netlist, has a pin that the netlist lacks, or does not mark ``clk`` and
  ``axil_clk`` as clocks,
- an input that the netlist reads has no setup or no hold arc to a clock, or an output that is not tied has
  no clock-to-output arc,
- an FF clock-to-output delay, with 10 fF on the output, is above 0.8 times its SS figure.

``make check-views-bad`` runs it on copies that ``tests/cases/bad_views.tcl`` writes, with the pin
``flt_tuser`` removed, ``irq`` without its clock-to-output arc and the SS figures in the FF view. It passes
only when all three faults are reported. On the release database (run rel10) the check passed:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - clock-to-output at 10 fF, 651 outputs
     - 507.0 to 916.8 ps
     - 276.0 to 534.5 ps
   * - FF against SS
     -
     - 0.52 to 0.60

What was not run or checked
===========================

- The kit's SRAM and register-file views are typical only. Sign-off times them at SS and FF with their
  typical figures and derates, so the macro arcs in the timing views and the macro powers are estimates.
- DRC is the flow's ASAP7 deck, which sign-off reads; the kit has no other sign-off deck. LVS is sign-off's.
  The flow's own ``make lvs`` was not run: it fails as installed.
- Static IR drop only. Dynamic drop and electromigration were not analysed (the kit's LEF has no current
  limits).
- No gate-level simulation with delays (SDF). Sign-off's bench runs on the synthesized and final netlists
  without delays, and the project's scan shift simulation runs on the final netlist without delays.
- No ATPG and no fault coverage figure: the scan chains are shown to shift, not to test.
- Power comes from the workload at TT. No power figure was made at SS or FF, nor for the idle block.
- The leakage ECO times the flow's SDC, with ``scan_en`` and ``test_mode`` free, rather than ``func`` and
  ``shift`` apart; sign-off then times both modes on its database.
