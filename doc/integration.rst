====================================
Balclutha-MUD integration notes
====================================

``mud`` is a flat hard macro. The SoC places eight instances, one for each 100 MHz carrier, in the row that
it shares with the FFT and cancellation blocks, and the instances share nothing. The ports and registers are
specified in *Balclutha-MUD interface*. This note lists what the SoC must provide for the block's sign-off to
hold.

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
  work and then stop with ENABLE = 0. Software must set ENABLE again after an AXI4-Lite reset.

Neighbours
==========

- Pins are on three edges: antenna bus in and channel stream on the west, bus out and filter stream on the
  east, and AXI4-Lite, ``irq``, clocks, resets and scan on the north.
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

- The block's grid uses M8 and M9 as its upper mesh, and signals stay on M1 to M7.
- Static IR drop is signed off at no more than 2% per rail, measured from the bump sites down to the cells.
  The block is flat, so the whole 2% is this level's, and the drop of the package and of the SoC above the
  bump sites is not part of it.
- The analysis assumes that each rail is fed at bump sites on a 40 um grid over the block, each site landing
  on a 10 um segment of the block's M9 strap for that rail. A coarser bump grid or a shorter landing makes
  the sign-off figure optimistic.
- The macro powers in the analysis are 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per 64x64 macro.

Test
====

- Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 runs on ``axil_clk`` and chains
  0 to 14 on ``clk``.
- ``test_mode`` holds both resets inactive, and ``scan_en`` selects shift. Both must be 0 in functional
  operation.

Views
=====

The hand-off holds the GDS, LEF, Liberty at SS and FF, the netlist, SPEF and the SDC by mode. The SRAM and
register-file views of the kit are typical only, so every figure that rests on them is an estimate.
