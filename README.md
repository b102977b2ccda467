# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros. The
design is flat: `mud` is its only level. The hand-off is `mud_eco`, the signed-off `mud` after a
leakage-recovery ECO that only swaps cells between Vt flavours of one footprint.

**Release 1.4 is commit e844710**. Its release run, rel10, a `make signoff SIGNOFF_ARGS=--record` on a fresh
clone of e844710, gave SIGNOFF PASS on `mud` and on `mud_eco`, and the own checks passed 8 of 8
(runs/rel10.rst). Its build folder took synthesis, floorplan and placement by stage key from rel9, which had
built them from an empty build folder at 84f949c; every stage from the clock tree on was built again. To fit
the session, the three commands of the sign-off step ran by hand side by side, with the Makefile's arguments,
and the sign-off of `mud` ran a second time after the out-of-memory killer had stopped it (runs/rel10.rst, How
the sign-off step ran). Release 1.4 lays out the current RTL, in which the engine takes a closed batch only
while CTRL.ENABLE is 1 (c332b5a; releases 1.0 to 1.3 took it and held it without running, doc/integration.rst).
Its tree stage splits a clock buffer that drives a star of long wires before the gates' balance (doc/plan.rst,
Clock trees), and the scan chains' re-cut after the tree keeps every functional connection (0b59d8f). The
previous release, 1.3, is commit 9575117 (run rel6, runs/rel6.rst); 1.2 is commit da90bc6 (run rel5), 1.1 is
commit fd6e81d (run rel2), and 1.0 is commit 8057245 (run rel1).

![Final layout](runs/mud_rel10.png)

## Targets and results

Every figure in the table, but for the model error and the update loop, is from rel10 at e844710, release
1.4: its sign-off reports, own checks and views, and the flow's reports of the stages that it built or reused
(cells placed, clock figures, hold buffers). Where `mud` and `mud_eco` differ, both are given; release 1.3's
figure follows where this release changed it.

| target | specification | rel10 (release 1.4) |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS on `mud` (28 checks) and `mud_eco` (29 checks); signoff/pending empty |
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 (sign-off bench, workload run) |
| lanes | 2 to 4, planned 2 | 2 |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 (tests/cases/model_error.txt, `make ci` at 046e789, not part of rel10) |
| update loop | at most 60 cycles | 59 (RTL assertion in the engine bench, `make ci` at 046e789, not part of rel10) |
| cells | about 50,000 placed; plan corrected to the frozen RTL's 81,202 (doc/plan.rst) | 81,414 synthesized (release 1.3: 81,194), 87,901 final (fill, tap and decap aside) |
| die | 1.6:1 at 53% starting utilization, at most 31,200 um2 | 222.912 x 139.320 um (1.600:1), 31,056 um2, core at 53.08% |
| setup, sign-off | 0 ps at every corner in both modes | +2.0 ps (`mud`), +2.4 ps (`mud_eco`), SS in func |
| hold, sign-off | 0 ps at every corner in both modes | +7.8 ps (`mud` and `mud_eco`) at FF (release 1.3: +1.7, on a port path) |
| slew and capacitance | Liberty's limits | none over; clock-pin slew at TT 44.2 ps, within 60 (sign-off `clocks`) |
| port registers against the mean clock arrival | within 5% of the period or 30 ps (sign-off `clocks`, at most 50 ps here) | 20.9 ps (`port_skew_ns`), with no port-register or chain-end step |
| clock insertion, clk registers at SS | reported; the tree's release: spread at most 50 ps | 342.1 to 377.6 ps, spread 35.5 ps: met (release 1.3: 324.7 to 359.6, 35.0); axil_clk 381.7 to 390.7 ps |
| gated branches | the tree's release: each gate's registers within 15 ps of the free registers' mean | -13.1 to +11.9 ps at SS: met; -15.7 to +15.8 ps at FF; 152 gates |
| hold buffers | reported; the tree's release: below release 1.1's 1,912 | 1,905 by release 1.1's count (those named at the top): met, by 7 (release 1.3: 1,303); 3,158 with those inside modules: 373 on scan hops, 1,295 functional, 1,490 on input ports |
| static IR | at most 2% per rail | 1.31% (9.19 mV) on the worst rail, VSS, fed at the bump landings |
| power, workload at TT | reported; the tree's release: clock not above release 1.1's 7.22 mW | 88.19 mW (`mud`), 87.94 mW (`mud_eco`); clock 7.17 and 7.16 mW: met (release 1.3: 7.11) |
| leakage at TT, before and after the ECO | reported | see the table below |
| Vt mix, standard cells (`mud_eco`) | SLVT at most 28%, RVT at least 30% | SLVT 2.4%, LVT 13.2%, RVT 84.4% (own check) |
| ECO frozen database | ports, logic, tree, placement, pins, outline and M1 to M9 unchanged | `mud_eco` `frozen`: 25 of 25 items |
| routing | no overflow, no violation | no overflow; 0 DRC; sign-off `routing`, `drc` and `lvs` pass (the router's own report keeps one M2 spacing marker, runs/rel10.rst) |
| scan | 16 chains, balanced within 5% | 15 x 707 or 708 (clk), 1 x 168 (axil_clk); shift passes through all 16 on both final netlists |
| coverage | lines and branches at 90% | 99.2% and 98.4% (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 in control | 86.7%, 95.0% in control (sign-off `mutants`; survivors traced in doc/plan.rst) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | `make views` on rel10's build: view check passes; FF clock-to-output 0.52 to 0.60 of SS; clock arcs at SS clk 306.1 to 368.2 ps, axil_clk 370.8 to 388.1 ps (doc/integration.rst) |

Leakage at TT and the Vt share of the standard cells (fill, tap and decap aside) before and after the
leakage-recovery ECO, rel10:

| figure, corner TT | before (`mud`) | after (`mud_eco`) |
|---|---|---|
| leakage of the block, workload run (sign-off `power`, macros included) | 1.116 mW | 1.091 mW |
| leakage of the standard cells (the ECO's report) | 121.80 uW | 87.74 uW |
| SLVT (own check, of 87,901 cells) | 2,941 (3.3%) | 2,131 (2.4%) |
| LVT | 20,320 (23.1%) | 11,607 (13.2%) |
| RVT | 64,640 (73.5%) | 74,163 (84.4%) |

Release 1.1's standard cells leaked 119.37 uW before its ECO and 85.35 after, release 1.2's 128.82 and 95.22,
of which about 7 uW were the routed ECO's faster clock cells, and release 1.3's 119.73 and 85.97. From release
1.3 on, most gated clock subtrees are RVT, which the tree's balance chose for their delay. The macros' typical
figure is most of the block's leakage, and no Vt swap reaches it.

## Closed and open

Closed in releases 1.0 and 1.1: SIGNOFF PASS on `mud` at the 1.6:1 die with an empty pending list; the
leakage ECO with its own sign-off configuration (signoff/mud_eco.toml) and SIGNOFF PASS on `mud_eco`; the
hand-off views from the ECO's database; the integration notes (doc/integration.rst). In 1.1 the ECO's SLVT
step keeps 838 of its swaps, where in 1.0 one path end with nothing to blame sent all of them back.

Closed in releases 1.2 and 1.3, the clock tree's release: every clock gate is sized, split by location and
balanced against the free registers on the built tree, and a gated branch that routing leaves over 10 ps off
takes another flavour in the routed ECO. The clk registers' spread at SS is 35.0 ps (124.6 in 1.1), every
gate's mean lies within 15 ps of the free registers' at SS, and port skew passes (20.7 ps) without the
port-register and chain-end steps, which have left the flow. Hold buffers by release 1.1's count fell from
1,912 to 1,303. Release 1.2 missed release 1.1's clock power (8.05 mW against 7.22), as its balance delayed the
free tree to the latest gate and put 525 delay buffers ahead of the gates; release 1.3 moves late gates up the
gates' own tree and trims gates by their subtrees' flavour first, which leaves 45 such buffers, and reads
7.11 mW.

Closed in release 1.4: the current RTL, where a closed batch is taken only while CTRL.ENABLE is 1 (the bench
run `+test=enable` failed before c332b5a and passes), laid out and signed off on `mud` and `mud_eco`, with
the leakage ECO, the own checks and the views on the new database. The scan chains' re-cut after the tree no
longer moves a buffer that serves a functional path with a chain's end (rel7 had rewired three antenna-bus
bits), and the `rtl` check's report of `u_seq.u_pivot.d_acc[51]` to `[63]` without a partner, seen only on
rel7's netlist with those bits rewired, did not come back. On this placement one of the builder's buffers drove
eight leaves among the ingest's input registers through 26.6 ps of wire, which took the clk registers' spread to
54.4 ps in rel7; the tree stage now splits such buffers, and all three of the tree's targets are met again.
The ENABLE register's paths into the engine-side clock gate and the bank state are read in runs/rel10.rst
(worst setup +347.2 ps at SS, worst hold +38.3 ps at FF).

Open:

- The hold-buffer target is met by 7 buffers (1,905 against 1,912), and the input ports carry 1,490 hold
  buffers, against 962 in release 1.3: `ant_in_data`'s (792 at the tree stage) did not fall with the split.
  Their cause was not looked into.
- The tree stage's fourth round of moves up the gates' tree leaves the latest gate later than before it
  (+43.5 to +55.3 ps from the free mean in rel10, the same in rel7 and rel9), which sets the two buffers at the
  free tree's root (release 1.3: one) and a clk tree 17 to 18 ps longer than release 1.3's. Not mended.
- The split step's messages reuse the numbers FLW-0986 and FLW-0987, which flow/eco.tcl's gate trim also
  prints. The file is a tree-stage input; it goes with the next change to the tree stage.
- The router leaves one M2 spacing marker between `u_seq/u_pivot/g_scale[4].scale_clk` and a VDD rail
  (rel7 and rel10), which sign-off's `drc` and `routing` do not report. Not mended.
- Global routing uses adjustments of 0.25 on M4 and 0.10 on M6 from 4fd1854 (releases 1.0 to 1.3: 0.35 and
  0.20), after rel7's first global route stopped with 16 gcells over beside the antenna bus's west pins.
- The flow times port budgets from one register chosen at global route for both corners, where sign-off takes
  at each corner the register nearest that corner's mean, so the flow's hold repair does not see sign-off's
  figure for port paths (runs/rel6.rst). In release 1.4 the worst hold is on internal paths (+7.8 ps at FF);
  not mended.
- At FF two gates' registers lie more than 15 ps from the free registers' mean (-15.7 and +15.8 ps); the
  target is set at SS, where all lie within it.
- Known weaknesses: the rtl check leaves accumulator bits to random cycles that move them only from a random
  start (S9). The scan re-cut's case of two buffers in a row is exercised by no test (S11). The kit's SRAM and
  register-file views are typical only, so the macro arcs and the macro powers are estimates.
- Not run: dynamic IR and electromigration, gate-level simulation with delays, ATPG (doc/integration.rst).

The RTL was frozen at commit ecd6a9d and has changed once since, at c332b5a, where a closed batch is taken only
while CTRL.ENABLE is 1 (the bench run `+test=enable` failed before it). An RTL change needs a reason from a
report, a review finding or a failing test, stated in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the vector generator |
| tb/ | top-level testbench, macro models, unit benches |
| tests/ | generated vectors (tests/cases/) and the arithmetic unit benches |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS configuration and the project's Tcl for each stage |
| scripts/ | CI driver, floorplan and scan check, cell count by unit, clock-power estimate of a tree-stage database |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6d), OpenROAD with ORFS in `$FLOW_HOME`, Yosys
with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. `signoff` is the sign-off: only its
verdict SIGNOFF PASS signs the block off.

## Building

| command | result |
|---|---|
| `make place` | synthesis, floorplan with power grid and scan stitching, placement |
| `make ir-floorplan` | static IR on the floorplan at the macro powers |
| `make power-sources` | writes sign-off's IR feed points at the assumed bump landings (`signoff/power_sources.toml`) |
| `make cts`, `make route` | clock trees; global and detailed routing |
| `make eco` | ECO on the routed database: extracted timing at both corners, another flavour for gated clock branches over 10 ps from the free registers, Vt swaps for setup, slew and hold, then repair and routing of the changed nets for what the swaps leave (`ECO_NEW_CELLS=0`: swaps alone, no new wire) |
| `make final` | fill, final report and GDS |
| `make eco-leakage` | the leakage-recovery ECO on the final database (`flow/eco_leakage.tcl`): Vt swaps only, written with its GDS as the variant `leakage`, signed off as `mud_eco` (signoff/mud_eco.toml) |
| `make views` | the hand-off views in `build/views/` from the ECO's database (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, pins by edge and layer) and their check (doc/integration.rst, Views) |
| `make signoff` | everything above but the views, then the whole `signoff run` of `signoff/mud.toml` and of `signoff/mud_eco.toml`, then the own checks on both final databases (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

Each stage is kept while the content of its inputs is unchanged (`scripts/stage.py`): a build folder kept
beside a fresh checkout is reused up to the first stage whose inputs differ, and everything from there on is
built again. Every stage runs on 12 threads, the count of the release runs: the Makefile fixes it (a
`NUM_CORES` on the command line is overridden) and it is part of the first stage's key, so `make signoff`
as given here is the command that built the databases of releases 1.2, 1.3 and 1.4. Releases 1.0 and 1.1 were built with
`NUM_CORES=12` on the command line, which their Makefile did not fix.

The design is flat, so `mud` is the only level, and flat timing across a hierarchy does not apply. The own
checks (`scripts/own_checks.sh`) cover what `signoff` does not measure: the scan shift through all 16 chains
on the layout netlist, the Vt share by cell count, the floorplan (starting utilization, aspect, keep-outs, pin
sides, macro orientation, chains, routing layers), a four-state Icarus run in which no control output may be
unknown after reset, and the 60-cycle update-loop bound. `scripts/own_checks.sh --bad` shows each of them
rejecting a planted fault.

## Test command

    make ci

It regenerates the vectors and compares them with the committed ones, runs the unit benches, and runs
`signoff run signoff/mud.toml --only lock,design,bench,mutants,coverage`. Beside these it takes the design
through global placement (`make ci-place`) with the floorplan check, runs `signoff run --early` on the placed
database, and runs the own checks and their bad cases on it. It ends with a line of passed and failed steps;
on this machine it takes about 26 minutes.
