============================
Balclutha-MUD design review
============================

The plan was reviewed twice before design work, by working concrete cases through it. The first round gave
findings R1 to R12, the second cases C1 to C6. Each fault was checked against the plan, and the plan was
fixed without easing any requirement. The fixes stand in *Balclutha-MUD specification and plan*, *Balclutha-MUD
interface* and *Balclutha-MUD integration notes*.

The bench runs are the ten runs of the testbench ``tb/mud_tb.sv``, each selected by ``+test=NAME``: workload,
random (``+seed=1`` and ``+seed=2``), corners, stalls, malformed, resets, regs, enable and antenna. All ten pass at
the current RTL in the sign-off bench check. Three checks are made in every run, whatever its traffic. The antenna
checker compares the antenna outputs with the inputs of two cycles earlier, the reset monitor requires every
ready and valid output to be 0 while its domain is in reset, and the RTL's assertions run, among them the
sequencer's 60-cycle loop bound. Every run that sends packets compares each ``flt_`` word bit for bit with the
model's vectors.

"Model report" is ``tests/cases/model_error.txt``, written by ``model/gen_vectors.py`` with the limits of
*Balclutha-MUD specification and plan*, section Error against double precision. Flow items are runs of the
implementation flow, and their status says how far each has gone.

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
     - antenna run (valid 1, 1, 0, single-cycle valid, back to back, idle, random, through both resets),
       antenna checker in every run
     - passes
   * - R2
     - ``scan_en`` held at 1 in ``shift`` leaves its nets untimed, passes no edge through the ICGs, and so
       shift hold on gated registers is never repaired.
     - serious
     - ``shift`` sets only ``test_mode`` = 1, and ``scan_en`` is free with the shift budget. ``func`` holds
       both at 0.
     - SDC of ``shift`` (``constraints/mud_shift.sdc``) timed at sign-off, scan shift simulation through all
       16 chains
     - shift simulation passes through all 16 chains of run full-2's placed design; in run3's sign-off run
       every slack item of ``shift`` passes at every corner, and slew fails there as in ``func`` (pending)
   * - R3
     - A register-driven ready stays high for an edge after reset, so a beat is taken by logic in reset.
       Dropping ``flt_tvalid`` mid-packet merges two PRBs at the sink.
     - serious
     - Ready and valid outputs gated by the synchronized reset. A core reset cuts the open ``flt_`` packet,
       every record carries the tag, and the sink drops packets that are not 72 words.
     - resets run (core reset with ``ch_`` and ``flt_`` inside packets, and with ``flt_`` stalled and the
       engine busy, AXI4-Lite reset in mid-traffic, idle resets with odd event counts, an access in the first
       legal cycle after every reset), reset monitor in every run
     - passes
   * - R4
     - The last PRB of a slot carries end-of-slot but has a wrong length and is dropped, so the two PRBs
       before it wait a whole slot or for ever.
     - serious
     - End-of-slot closes the batch even when its packet is dropped, FLUSH closes a non-empty batch, and the
       tag rides in every record.
     - malformed run (end of slot on an idle engine, on a bad-noise and a short packet, with the batch empty,
       while the engine is busy and on the sixth PRB, FLUSH at a boundary, mid-packet and on an empty batch)
     - passes
   * - R5
     - A one-cycle core event at an even core edge is sampled by no ``axil_clk`` edge, so the sticky flag and
       ``irq`` never rise.
     - serious
     - No pulse crosses. Every crossing is a level or a toggle, listed with its direction in the plan.
     - regs run (each STATUS event from packets started one core cycle apart, ``irq`` rising, masking and
       write 1 to clear), malformed run (back-to-back one-beat bad packets counted)
     - passes
   * - R6
     - u and the pivot row in 16 bits at a fixed scale carry 40 to 100% error in the off-diagonal update at
       30 dB. A fixed Q3.20 P saturates at σ⁻² and loses the end.
     - serious
     - P in block floating point with one exponent per PRB, renormalized after every task. u with a
       per-task exponent, 24 bits since C1.
     - model report, and the records of the random, corners and workload runs bit for bit against the model
     - met (worst 0.021 dB and 6.0e−3, weak channel at 30 dB), runs pass
   * - R7
     - 16-bit weights at a fixed scale keep about 9 LSB at 30 dB, an output SQNR near 32 dB against a
       reported SINR of 42 dB.
     - serious
     - A shared weight exponent in every record and an exponent of its own for the SINR.
     - model report over the emitted outputs, the same bit-exact records
     - met, runs pass
   * - R8
     - σ² in Q1.15 on a weak channel at 30 dB is below one LSB, so it rounds to 1 LSB (1.8 dB SINR error)
       or to 0, which saturates on legal traffic.
     - serious
     - σ² as a 16-bit mantissa with a 6-bit exponent.
     - corners run (six weak-channel PRBs at 30 dB), the weak 30 dB row of the model report
     - met, run passes
   * - R9
     - The antenna band as a placement keep-out leaves 69 to 77% utilization in the free area before tree and
       repair, and the P store stack does not fit above it.
     - serious
     - A routing corridor of 20 to 25 um on M4 and M6 under a partial placement blockage, and the free-area
       utilization reported at every stage.
     - placement with the corridor under a partial blockage, global route with its congestion map
     - global route of runs full-2 and run3 has no overflow (run3: M4 48.0% and M6 35.9% of their resources
       used over the whole die), and run3 routed clean; its final-stage congestion map
       (``runs/mud_congestion.png``) has no scale and is read only by eye
   * - R10
     - The loop's 3-cycle diagonal step needs about eight multipliers, the reciprocal was allowed 10 cycles
       but counted at 8, and eight diagonals were written in one cycle into four single-write macros.
     - serious
     - Four multipliers in the pivot unit (estimate raised), the reciprocal held to 8 cycles, and the
       diagonals written two a macro over two cycles. The loop is planned at 58 cycles and takes 59.
     - sequencer's loop assertion in every run, workload run, which fails above 1,280 cycles per PRB at
       LANES = 2
     - passes (figures in *Balclutha-MUD specification and plan*, section Update loop)
   * - R11
     - Static IR with a feed every 40 um is estimated at 2.3% beside the channel banks, which put 8 mW into
       about 3,800 um². An estimate, not a run.
     - serious (estimate)
     - Bump sites as 10 um M9 segments on a 40 um grid, stated in the integration notes. Static IR on the
       floorplan as soon as the grid exists, and M8 and M9 widened over the bank column if needed.
     - ``make ir-floorplan`` with the macro powers, sign-off's IR check
     - VDD 0.94% and VSS 0.82% on the floorplan (macro power only); sign-off IR in run4 at the workload's
       power, fed at the bump landings (``signoff/power_sources.toml``): VDD 1.14%, VSS 1.02%, passes
   * - R12
     - A channel bank flush with the west edge blocks the M4 pin slots behind it, so the bus needs about
       half of the remaining slots.
     - minor
     - No M4 pin behind a macro. Bus pins below the bank on M4 and M6, on M6 where a bank overlaps.
     - ``make check-floorplan`` (pin sides and layers, no M4 pin behind a macro)
     - passes on the first placement

The even and odd event cycles of R5 are inferred. The bench cannot see on which core cycle an event is raised
inside the block, so the regs run starts each event's packet from an idle engine, once on an even and once on
an odd core cycle against ``axil_clk``, and relies on the engine starting from idle the same way each time.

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
     - model report, corners run (this case and two variants), bit-exact records
     - met (0.39% for this case, in the plan), runs pass
   * - C2
     - With the engine idle, an end-of-slot header swaps the banks before its H arrives, FLUSH in a packet
       splits it, and an end-of-slot packet of wrong length after a sixth PRB closes an empty batch that the
       sequencer waits on for ever.
     - serious
     - End-of-slot and FLUSH latched and applied only at a packet boundary, and an empty batch never closed.
     - malformed run (end of slot on an idle engine, FLUSH mid-packet, no empty batch closed)
     - passes
   * - C3
     - Batch N ends with ``flt_tready`` low and 432 words unsent. Batch N + 1 reaches its detection stages
       and its ninth record overwrites unsent data.
     - serious
     - The sequencer waits before a batch's first detection stage until the output ring has room for all of
       its records.
     - stalls run (long sink stall, the engine stops, ``ch_tready`` falls, nothing lost), the engine's own
       testbench with a slow drain
     - passes
   * - C4
     - Asynchronous assertion drops ``flt_tvalid`` or ``ch_tready`` inside the neighbour's setup window, and
       an AXI4-Lite reset alone changes register outputs near a core edge without a synchronizer.
     - serious
     - Assertion and release both synchronized by two flops in each domain, clocks running during reset,
       and the synchronized level both resets the logic and gates ready and valid.
     - resets run, reset monitor in every run
     - passes
   * - C5
     - ``axil_clk`` arriving 40 ps after ``clk`` breaks a core-to-register path that meets hold with 5 ps, and
       the opposite skew breaks the other direction. The paths are inside the macro, so chip timing cannot
       see them.
     - serious
     - ±20 ps allowed between the clock ports, added to the setup and hold uncertainty between the two
       clocks, and stated in the integration notes.
     - 20 ps inter-clock uncertainty in ``constraints/mud_func.sdc``, timed at sign-off
     - run4's sign-off run: every slack item passes at every corner in both modes, the paths between the
       clocks included (run3's one miss, setup -8.2 ps, lay inside ``clk``)
   * - C6
     - A core reset after 30 words of a filter packet, then a complete PRB, reaches the sink as one packet of
       102 words, which it drops whole.
     - serious
     - ``flt_tuser`` marks the first word of every PRB, and the sink discards an open packet when it sees
       it.
     - resets run (the first PRB after a core reset starts with ``flt_tuser`` and is delivered)
     - passes

Closure
=======

The first whole layouts (runs run3 to run7) were read against the sign-off limits and the plan. Each finding
below was fixed where it arose, and run8 and run9 are the layouts with all the fixes (run9 reached sign-off).
S8 and S9 were found in run9's sign-off, and run10 carries the fix of S8; S10 was found in rel3's, S11 in
rel7's and S12 in rel9's tree stage. The release runs rel1 (release 1.0) and rel2 (release 1.1), on run10's
stages, rel5 (release 1.2, on rel4's stages up to routing), rel6 (release 1.3, on rel4's stages up to
placement) and rel10 (release 1.4, on rel9's stages up to placement) gave SIGNOFF PASS on ``mud`` and
``mud_eco`` with the pending list empty (runs/rel1.rst, runs/rel2.rst, runs/rel5.rst, runs/rel6.rst,
runs/rel10.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 23 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The die was 221.616 x 140.130 um (1.58:1), because the core, not the die, had been made 1.6:1 and the
       margin round it is equal on all sides. The die's height is the row shared with the neighbouring blocks.
     - serious
     - Die 222.912 x 139.320 um (1.6:1), core of 500 rows, 218.592 x 135.000 um, at 53.08% of the freeze's
       15,664.7 um2, fixed in ``flow/config.mk``. The floorplan check holds the die, not the core, to 1.6:1.
     - floorplan check (its bad case carries the old die and fails on it), sign-off ``goals``
       (``die_area_um2`` at most 31,200)
     - closed: run9 die 222.912 x 139.320 um, the floorplan check passes on the final database (1.6000 in run8), sign-off ``goals`` passes (31,056 um2)
   * - S2
     - The plan's "about 50,000 placed cells" was an estimate made before the first synthesis, and the frozen
       RTL synthesizes to 81,202 cells at LANES = 2.
     - moderate
     - Planned size corrected unit by unit in *Balclutha-MUD specification and plan*, with the cells that C1,
       R10 and R6 added.
     - sign-off ``size`` (at most 1.5 times the planned cells)
     - closed: run9 sign-off ``size`` passes (81,194 synthesized cells)
   * - S3
     - Port buffers of the antenna bus were placed up to 200 um from their pins, so the port drove that wire
       alone and its slew reached 389.7 ps at SS against 320 (run4, run6).
     - serious
     - Every port buffer is moved back to its pin after global placement (``flow/global_place.tcl``).
     - sign-off ``electrical``
     - closed: run9 has no slew over Liberty's limit at any corner (sign-off ``electrical``)
   * - S4
     - Feeding a late leaf from the net above its own loaded that net and made the leaves that stayed on it
       later, and one port register ended 54.9 ps from the mean at SS against 50 (run6).
     - serious
     - The step kept a move only when the worst port register under the loaded net came nearer the mean
       (``flow/clock_gates.tcl``). From 4e4483f the step is gone with the rest of that script: the tree of S7
       leaves no late leaf to feed.
     - sign-off ``clocks`` (port skew)
     - closed: run10 and rel2 passed port skew with the step (43.1 ps), and rel3's sign-off without it (sign-off figure 17.6 ps)
   * - S5
     - Scan chains stitched by location before the tree crossed leaves on 7,260 of 10,769 hops. Those hops
       carried 5,322 of the tree stage's 6,247 hold buffers (run7), and one of them missed hold by 0.285 ps at
       FF after routing (run6). Adding a hold buffer on the routed database stopped the router with DRT-1231.
     - serious
     - After the tree the clk chains are put in leaf order and cut again into 15 equal chains
       (``flow/scan_reorder.tcl``), and hold is repaired to 15 ps after global routing.
     - sign-off ``slack`` (hold in ``func`` and ``shift``), scan shift simulation through all 16 chains of
       the final netlist
     - closed: run9 hold +7.6 ps at FF in both modes, 713 hold buffers on scan hops against 5,676 in run6; scan shift passes on all 16 chains
   * - S6
     - An SRAM's clock buffer joined a net of the upper tree that fed a clock gate, so the SRAM was clocked at
       108 ps against the registers' mean of 377 ps at SS (run7).
     - moderate
     - Macro clock buffers join leaves that drive registers, never clock gates (``flow/cts_repair.tcl``).
     - clock figures of the tree stage and the final database (``flow/clock_figures.tcl``)
     - closed: run9 macro clock pins 396.8 to 409.9 ps at SS against the registers' mean of 372.2 ps
   * - S7
     - ``report_clock_latency`` gave clk 108 to 479 ps at SS (run7) and mixed registers, clock gates and
       macros, and hold buffers were 7 to 8% of the cells with no account of their cause.
     - moderate
     - The clock figures give insertion delay for registers, clock gates and macro pins apart, the free
       registers and each gate's mean against theirs, and count the hold buffers by path class (scan shift hop,
       functional, input port, output port), inside modules too from 4e4483f. The tree builder balances each
       gate's subtree against the free tree only coarsely (run8: free registers 376 to 415 ps at SS, the 104
       gated branches' means 337 to 459 ps). From 4e4483f every gate is sized, split into clones by location
       and placed at its registers' centre before the tree, and after it every gate is balanced against the
       free registers by measured delays (``flow/cts.tcl``, ``flow/clock_balance.tcl``).
     - ``4_clock_figures.txt`` and ``6_clock_figures.txt`` of each run
     - closed in rel5 (release 1.2, runs/rel5.rst): on its final extracted database the clk registers lie within
       372.7 to 407.5 ps at SS (34.8 ps; 124.6 in run10), and every gate's mean within -7.0 to +9.5 ps of the
       free registers' (rel3: one clone at +17.5 ps; rel4: one at +15.1, which the routed ECO's flavour step of
       da90bc6 brought in). The clock power that rel5's delay buffers cost (8.05 mW against release 1.1's 7.22)
       is met in rel6 (release 1.3, runs/rel6.rst): 7.11 mW, with the registers within 324.7 to 359.6 ps
       (35.0 ps) and every gate's mean within -13.0 to +14.0 ps at SS; and in rel10 (release 1.4, the current
       RTL's placement, with S12's split): 7.17 mW, registers within 342.1 to 377.6 ps (35.5 ps), gates within
       -13.1 to +11.9 ps at SS
   * - S8
     - Once the chains are cut again in leaf order after the tree (S5), a chain's first or last register can lie
       on a late gated leaf. The last register of chain 4 drives ``scan_out[4]`` and arrived 60.8 ps after
       clk's mean at SS, against 50 (run9).
     - serious
     - Each chain's head and tail moved to its own registers within 10 ps of their clock's mean arrival at the
       tree stage, the nearest to the port (``flow/scan_reorder.tcl``, ``MUD_SCAN_END_OFFSET``; run10). From
       4e4483f no register lies far from the mean (S7), and the step is gone.
     - sign-off ``clocks`` (port skew), scan shift simulation through all 16 chains of the final netlist
     - closed in run10 with the step (port skew 43.1 ps at SS in func, at most 50, 0 of 1,735 port registers over); without it, rel3's, rel4's, rel5's, rel6's and rel10's sign-offs passed port skew (sign-off figure 17.6, 20.8, 21.1, 20.7 and 20.9 ps), and scan shift passes through all 16 chains of rel4's, rel5's, rel6's and rel10's final netlists
   * - S9
     - The rtl check leaves the accumulator ``u_seq.u_pivot.d_acc`` to its random cycles: the bits fed by the
       ``[[retimed]]`` multiplier sum bits 63:51 are unmatched, and lower bits are undecided in some netlists.
       Random port stimulus never starts the engine, so the accumulator moves only from a random start. In
       run9 only bits 63:51 were left to the random cycles, none of them moved, and the check stopped with an
       error. On run10's floorplan database (the synthesis with its scan flops) 71 points rested on the random cycles, d_acc[10] to
       d_acc[50] among them, and the check passed.
     - moderate
     - None in the design. The multiplier's constant sum bits are tied off by synthesis as the RTL allows.
     - sign-off ``rtl``; sign-off ``gatesim``, which runs the nine bench runs on the final netlist and
       compares every ``flt_`` word with the model's vectors
     - closed in run10: every point matched, 63 of 34,309 on the random cycles, which moved some of them; the pending row is removed. Whether a later netlist leaves only bits 63:51 to the random cycles again is not in the project's hands, so this row stays as a known weakness. rel7's netlist, with three antenna-bus bits rewired (S11), also left ``d_acc[51]`` to ``[63]`` without a partner; in rel10 the check passed on ``mud`` and ``mud_eco``, with 65 of 34,309 points on the random cycles

   * - S10
     - With the leaf-buffer moves removed together with the port steps (5820ff2), a builder's leaf buffer
       again stood at the edge of an ingest slot's registers, and sign-off read 64.3 ps of clock-pin slew at
       TT on ten of them, against 60 (rel3).
     - serious
     - The move is back (``flow/cts_repair.tcl``, 475acca): a leaf buffer more than 10 um outside its sinks'
       box moves to their centre before the balance, and the balance's own delay buffers stand at their loads'
       centre.
     - sign-off ``clocks`` (slew at TT in both modes)
     - closed in rel4, rel5, rel6 and rel10: ``clocks`` 16 of 16 on ``mud`` and ``mud_eco``
   * - S11
     - The tree stage's re-cut of the scan chains in leaf order moves, for each old chain end, the first pin on
       the way to ``scan_out``. On rel7's placement that pin was, for three chains, the input of a repair buffer
       that also drove an antenna-bus output, so ``ant_out_data[25]``, ``[136]`` and ``[297]`` moved with the
       chain end; ``equiv``, ``gatesim`` and ``rtl`` failed, and ``power`` and ``ir`` could not run (rel7).
     - serious
     - A buffer moves with a chain's end only where the path's pin below it is its output's one load
       (``flow/scan_reorder.tcl``, c61af10 and 0b59d8f).
     - a comparison of every logic cell's inputs between ``3_place.odb`` and ``4_cts.odb`` (rel8, a script
       outside the repository); sign-off ``equiv``, ``rtl`` and ``gatesim``; scan shift through all 16 chains
     - closed in rel10: ``equiv``, ``rtl`` and ``gatesim`` pass on ``mud`` and ``mud_eco``, and scan shift
       passes through all 16 chains of both final netlists. No test of the project plants such a buffer, so the
       two-buffer case of the mend is exercised by no test
   * - S12
     - After the leaf buffers move among their sinks (S10), one buffer of the builder's could drive leaves
       40 um away: on rel7's and rel9's placement ``clkbuf_5_10__f_clk_regs`` drove eight leaves among the
       ingest's input registers through 26.6 ps of wire, their registers came 25 to 29 ps after the free
       registers' mean, the clk registers spread over 54.4 ps at SS on rel7's final database (at most 50 for
       the tree's release), and ``ch_tdata`` carried 593 hold buffers at the tree stage.
     - moderate
     - A clock buffer whose farthest load's input arrives 12 ps or more after its output gets a clone of its cell,
       half way to the farther of two groups of its loads, before the gates' balance (``flow/clock_balance.tcl``,
       e844710).
     - ``4_clock_figures.txt`` and ``6_clock_figures.txt``; trials on rel9's tree-stage database (runs/rel10.rst)
     - closed in rel10: four buffers split; clk registers 342.1 to 377.6 ps at SS on the final database (35.5
       ps), ``ch_tdata``'s hold buffers 466 at the tree stage
