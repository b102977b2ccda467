============================
Balclutha-MUD design review
============================

The plan was reviewed twice before design work, by working concrete cases through it. The first round gave
findings R1 to R12, the second cases C1 to C6. Each fault was checked against the plan, and the plan was
fixed without easing any requirement. The fixes stand in *Balclutha-MUD specification and plan*, *Balclutha-MUD
interface* and *Balclutha-MUD integration notes*.

Bench runs are runs of ``tb/mud_tb.sv`` selected by ``+test=NAME``. In the status column, "not run" means that
the test is being written or has not yet been run against the full RTL. "Model report" is the committed
``tests/cases/model_error.txt`` that ``model/gen_vectors.py`` writes.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 23 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Antenna stages clock-gated on ``ant_in_valid``. With valid 1, 1, 0 the second beat stays in stage 1
       until the next burst, and a gated valid flop repeats the last beat on idle cycles.
     - serious
     - Valid flops clocked every cycle without reset. Stage 1 data enabled by ``ant_in_valid``, stage 2 data
       by stage 1's valid.
     - bench ``antenna`` (gapped and single-cycle valid, output against input two cycles earlier)
     - not run
   * - R2
     - ``scan_en`` held at 1 in ``shift`` leaves its nets untimed, passes no edge through the ICGs, and so
       shift hold on gated registers is never repaired.
     - serious
     - ``shift`` sets only ``test_mode`` = 1, and ``scan_en`` is free with the shift budget. ``func`` holds
       both at 0.
     - SDC of ``shift``, timed at sign-off, and the scan shift simulation through all 16 chains
     - not run
   * - R3
     - A register-driven ready stays high for an edge after reset, so a beat is taken by logic in reset.
       Dropping ``flt_tvalid`` mid-packet merges two PRBs at the sink.
     - serious
     - Ready and valid outputs gated by the synchronized reset. A core reset cuts the open ``flt_`` packet,
       every record carries the tag, and the sink drops packets that are not 72 words.
     - bench ``core_reset`` and ``axil_reset`` (each reset alone in mid-traffic, no handshake in reset, an
       access in the first cycle after release)
     - not run
   * - R4
     - The last PRB of a slot carries end-of-slot but has a wrong length and is dropped, so the two PRBs
       before it wait a whole slot or for ever.
     - serious
     - End-of-slot closes the batch even when its packet is dropped, FLUSH closes a non-empty batch, and the
       tag rides in every record.
     - bench ``malformed`` (flagged packet malformed) and ``corners`` (partial batch, FLUSH)
     - not run
   * - R5
     - A one-cycle core event at an even core edge is sampled by no ``axil_clk`` edge, so the sticky flag and
       ``irq`` never rise.
     - serious
     - No pulse crosses. Every crossing is a level or a toggle, listed with its direction in the plan.
     - bench ``registers`` (each event on even and odd core cycles, ``irq`` checked)
     - not run
   * - R6
     - u and the pivot row in 16 bits at a fixed scale carry 40 to 100% error in the off-diagonal update at
       30 dB. A fixed Q3.20 P saturates at σ⁻² and loses the end.
     - serious
     - P in block floating point with one exponent per PRB, renormalized after every task. u with a
       per-task exponent, 24 bits since C1.
     - model error report (``model/gen_vectors.py`` writing ``tests/cases/model_error.txt``), bench
       ``random`` (two seeds) and ``corners`` at low and high SNR against the model
     - model report within its limits, bench not run
   * - R7
     - 16-bit weights at a fixed scale keep about 9 LSB at 30 dB, an output SQNR near 32 dB against a
       reported SINR of 42 dB.
     - serious
     - A shared weight exponent in every record and an exponent of its own for the SINR.
     - model error report over the emitted outputs
     - model report within its limits
   * - R8
     - σ² in Q1.15 on a weak channel at 30 dB is below one LSB, so it rounds to 1 LSB (1.8 dB SINR error)
       or to 0, which saturates on legal traffic.
     - serious
     - σ² as a 16-bit mantissa with a 6-bit exponent.
     - bench ``corners`` (weak channel at high SNR against the model), model error report at the weak
       channel power
     - model report within its limits, bench not run
   * - R9
     - The antenna band as a placement keep-out leaves 69 to 77% utilization in the free area before tree and
       repair, and the P store stack does not fit above it.
     - serious
     - A routing corridor of 20 to 25 um on M4 and M6 under a partial placement blockage, and the free-area
       utilization reported at every stage.
     - placement and global route with the congestion map, ``make check-floorplan``
     - not run
   * - R10
     - The loop's 3-cycle diagonal step needs about eight multipliers, the reciprocal was allowed 10 cycles
       but counted at 8, and eight diagonals were written in one cycle into four single-write macros.
     - serious
     - Four multipliers in the pivot unit (estimate raised), the reciprocal held to 8 cycles, and the
       diagonals written two a macro over two cycles. The loop is planned at 58 cycles.
     - sequencer assertion on the 60-cycle bound in every bench run, the first synthesis's cell count by
       unit
     - not run
   * - R11
     - Static IR with a feed every 40 um is estimated at 2.3% beside the channel banks, which put 8 mW into
       about 3,800 um². An estimate, not a run.
     - serious (estimate)
     - Bump sites as 10 um M9 segments on a 40 um grid, stated in the integration notes. Static IR on the
       floorplan as soon as the grid exists, and M8 and M9 widened over the bank column if needed.
     - ``make ir-floorplan`` with the macro powers, sign-off's IR check
     - not run
   * - R12
     - A channel bank flush with the west edge blocks the M4 pin slots behind it, so the bus needs about
       half of the remaining slots.
     - minor
     - No M4 pin behind a macro. Bus pins below the bank on M4 and M6, on M6 where a bank overlaps.
     - ``make check-floorplan`` (pin sides and layers)
     - not run

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 23 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - With σ² = 0.001 and a first antenna row of eight entries 0.900390625, a 16-bit u leaves P along h 22%
       too high after the first update. RTL and model agree bit for bit, and the error report has no limit,
       so every test passes.
     - serious
     - u and the pivot column carried as 24-bit mantissas, lanes 24 x 24 (estimates raised), and limits on
       the model's error against double precision in the plan.
     - model error report with the plan's limits, bench ``corners``
     - model report within its limits (0.39% for this case in the plan), bench not run
   * - C2
     - With the engine idle, an end-of-slot header swaps the banks before its H arrives, FLUSH in a packet
       splits it, and an end-of-slot packet of wrong length after a sixth PRB closes an empty batch that the
       sequencer waits on for ever.
     - serious
     - End-of-slot and FLUSH latched and applied only at a packet boundary, and an empty batch never closed.
     - bench ``malformed``, ``corners`` (flag on an early PRB with the engine idle, after a sixth PRB) and
       ``registers`` (FLUSH during a packet)
     - not run
   * - C3
     - Batch N ends with ``flt_tready`` low and 432 words unsent. Batch N + 1 reaches its detection stages
       and its ninth record overwrites unsent data.
     - serious
     - The sequencer waits before a batch's first detection stage until the output ring has room for all of
       its records.
     - bench ``backpressure`` (long sink stall, nothing lost, ``ch_tready`` falls)
     - not run
   * - C4
     - Asynchronous assertion drops ``flt_tvalid`` or ``ch_tready`` inside the neighbour's setup window, and
       an AXI4-Lite reset alone changes register outputs near a core edge without a synchronizer.
     - serious
     - Assertion and release both synchronized by two flops in each domain, clocks running during reset,
       and the synchronized level both resets the logic and gates ready and valid.
     - bench ``core_reset`` and ``axil_reset``
     - not run
   * - C5
     - ``axil_clk`` arriving 40 ps after ``clk`` breaks a core-to-register path that meets hold with 5 ps, and
       the opposite skew breaks the other direction. The paths are inside the macro, so chip timing cannot
       see them.
     - serious
     - ±20 ps allowed between the clock ports, added to the setup and hold uncertainty between the two
       clocks, and stated in the integration notes.
     - SDC inter-clock uncertainty, timed at sign-off
     - written in the functional SDC, not yet run through sign-off
   * - C6
     - A core reset after 30 words of a filter packet, then a complete PRB, reaches the sink as one packet of
       102 words, which it drops whole.
     - serious
     - ``flt_tuser`` marks the first word of every PRB, and the sink discards an open packet when it sees
       it.
     - bench ``core_reset`` (first complete PRB after the reset delivered)
     - not run
