# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros. The
design is flat: `mud` is its only level. The hand-off is `mud_eco`, the signed-off `mud` after a
leakage-recovery ECO that only swaps cells between Vt flavours of one footprint.

**Release 1.3 is commit 9575117**. Its release run, rel6, a `make signoff` on a fresh clone of 58e1b6e that
stopped in the routed ECO and ran again at 9575117, whose one change mends that step, gave SIGNOFF PASS on
`mud` and on `mud_eco`, and the own checks passed 8 of 8 (runs/rel6.rst). Its build folder was a copy of
rel5's: the stage keys kept synthesis, floorplan and placement, which rel4 had built from an empty build folder
at 475acca, and every stage from the clock tree on was built again. Release 1.3 balances the gated clock
branches by moving late gates up the gates' own tree and by the Vt flavour of a gate's whole subtree, so that
few delay buffers toggle ahead of the gates, and meets release 1.1's clock power (doc/plan.rst, Clock trees).
The previous release, 1.2, is commit da90bc6 (run rel5, runs/rel5.rst); 1.1 is commit fd6e81d (run rel2,
runs/rel2.rst), and 1.0 is commit 8057245 (run rel1, runs/rel1.rst).

**The RTL has changed since release 1.3 and its layout is not signed off.** At c332b5a the engine takes a
closed batch only while CTRL.ENABLE is 1, where release 1.3's RTL took it and then held it without running
(doc/interface.rst, ENABLE and FLUSH in the core). Release 1.3's layout keeps the old behaviour. The run of the
new RTL, rel7 (runs/rel7.rst), failed sign-off of `mud` on `equiv`, `gatesim`, `rtl`, `power` and `ir`: the
tree stage's re-cut of the scan chains had rewired three bits of the antenna bus, a flaw of
flow/scan_reorder.tcl that this placement exposed and that c61af10 and 0b59d8f mend. rel7 also missed three targets of the
tree's release (table below). The layout of the current RTL is open.

![Final layout](runs/mud_rel6.png)

## Targets and results

Every figure in the first table, but for the model error and the update loop, is from rel6 at 9575117, release
1.3, whose RTL is older than the current one: its sign-off reports, own checks and views, and the flow's reports
of the stages that it built or reused (cells placed, clock figures, hold buffers). Where `mud` and `mud_eco`
differ, both are given; release 1.1's figure follows where a later release changed it. The second table gives
rel7's figures, from the current RTL at 4fd1854, which are not signed off.

| target | specification | rel6 (release 1.3) |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS on `mud` (28 checks) and `mud_eco` (29 checks); signoff/pending empty |
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 (sign-off bench, workload run) |
| lanes | 2 to 4, planned 2 | 2 |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 (tests/cases/model_error.txt, `make ci` at 046e789, not part of rel6) |
| update loop | at most 60 cycles | 59 (RTL assertion in the engine bench, `make ci` at 046e789, not part of rel6) |
| cells | about 50,000 placed; plan corrected to the frozen RTL's 81,202 (doc/plan.rst) | 81,194 synthesized, 86,847 final (fill, tap and decap aside) |
| die | 1.6:1 at 53% starting utilization, at most 31,200 um2 | 222.912 x 139.320 um (1.600:1), 31,056 um2, core at 53.08% |
| setup, sign-off | 0 ps at every corner in both modes | +2.0 ps (`mud`), +2.4 ps (`mud_eco`), SS in func |
| hold, sign-off | 0 ps at every corner in both modes | +1.7 ps (`mud`), +2.5 ps (`mud_eco`), at FF, `scan_in[8]` into a packer register's SI (release 1.1: +4.7) |
| slew and capacitance | Liberty's limits | none over; clock-pin slew at TT within 60 ps (sign-off `clocks`) |
| port registers against the mean clock arrival | within 5% of the period or 30 ps (sign-off `clocks`, at most 50 ps here) | 20.7 ps (`port_skew_ns`; release 1.1: 43.1), with no port-register or chain-end step |
| clock insertion, clk registers at SS | reported; the tree's release: spread at most 50 ps | 324.7 to 359.6 ps, spread 35.0 ps (release 1.1: 323.4 to 448.0, 124.6); axil_clk 360.7 to 364.1 ps |
| gated branches | the tree's release: each gate's registers within 15 ps of the free registers' mean | -13.0 to +14.0 ps at SS, -16.0 to +12.7 ps at FF, 153 gates |
| hold buffers | reported; the tree's release: below release 1.1's 1,912 | 1,303 by release 1.1's count (those named at the top); 2,423 with those inside modules: 333 on scan hops, 1,128 functional, 962 on input ports |
| static IR | at most 2% per rail | 1.13% (7.9 mV) on the worst rail, fed at the bump landings |
| power, workload at TT | reported; the tree's release: clock not above release 1.1's 7.22 mW | 88.20 mW (`mud`), 87.94 mW (`mud_eco`); clock 7.11 and 7.11 mW: met (second attempt; release 1.2: 8.05) |
| leakage at TT, before and after the ECO | reported | see the table below |
| Vt mix, standard cells (`mud_eco`) | SLVT at most 28%, RVT at least 30% | SLVT 2.3%, LVT 11.8%, RVT 85.9% (own check) |
| ECO frozen database | ports, logic, tree, placement, pins, outline and M1 to M9 unchanged | `mud_eco` `frozen`: 25 of 25 items |
| routing | no overflow, no violation | no overflow; 0 DRC; sign-off `routing`, `drc` and `lvs` pass |
| scan | 16 chains, balanced within 5% | 15 x 707 or 708 (clk), 1 x 168 (axil_clk); shift passes through all 16 on both final netlists |
| coverage | lines and branches at 90% | 99.2% and 98.4% (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 in control | 86.7%, 95.0% in control (sign-off `mutants`; survivors traced in doc/plan.rst) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | `make views` on rel6's build: view check passes; FF clock-to-output 0.51 to 0.59 of SS; clock arcs at SS clk 287.3 to 345.9 ps, axil_clk 349.6 to 360.5 ps (doc/integration.rst) |

rel7, the current RTL at 4fd1854 (runs/rel7.rst), `mud` only; `mud_eco` and the own checks were not run:

| target | specification | rel7 (not signed off) |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on `mud`: 23 passed; `equiv`, `gatesim` and `rtl` fail on three antenna-bus bits rewired by the scan re-cut (mended at c61af10, not yet run through sign-off), `power` and `ir` could not run, and `rtl` also finds `u_seq.u_pivot.d_acc[51]` to `[63]` without a partner in the netlist (cause not found) |
| setup, hold, sign-off | 0 ps | +2.2 ps (SS, func), +7.6 ps (FF) |
| port registers against the mean clock arrival | at most 50 ps here | 36.0 ps |
| clock insertion, clk registers at SS | the tree's release: spread at most 50 ps | 341.6 to 396.0 ps, spread 54.4 ps: missed |
| gated branches | the tree's release: within 15 ps of the free registers' mean | -15.2 to +11.7 ps at SS, 1 of 152 over: missed |
| hold buffers | the tree's release: below release 1.1's 1,912 | 2,080 by release 1.1's count, 3,531 in all: missed |
| routing | no overflow, no violation | no overflow at 4fd1854 (the first global route, at c332b5a, stopped with 16 gcells over beside the antenna bus's pins); sign-off `drc` 0 and `routing` pass, with one M2 spacing marker of the router left |

Leakage at TT and the Vt share of the standard cells (fill, tap and decap aside) before and after the
leakage-recovery ECO, rel6:

| figure, corner TT | before (`mud`) | after (`mud_eco`) |
|---|---|---|
| leakage of the block, workload run (sign-off `power`, macros included) | 1.118 mW | 1.092 mW |
| leakage of the standard cells (the ECO's report) | 119.73 uW | 85.97 uW |
| SLVT (own check, of 86,847 cells) | 2,766 (3.2%) | 1,962 (2.3%) |
| LVT | 18,002 (20.7%) | 10,254 (11.8%) |
| RVT | 66,079 (76.1%) | 74,631 (85.9%) |

Release 1.1's standard cells leaked 119.37 uW before its ECO and 85.35 after, release 1.2's 128.82 and 95.22,
of which about 7 uW were the routed ECO's faster clock cells. In release 1.3 most gated clock subtrees are
RVT, which the tree's balance chose for their delay. The macros' typical figure is most of the block's
leakage, and no Vt swap reaches it.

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

Open:

- The layout of the current RTL (c332b5a and later). rel7 failed sign-off, and rel8, the same placement with
  the scan re-cut mended at c61af10, had only built the tree stage when this was written (0b59d8f narrows that
  mend, so the next run builds the tree stage again). On this placement
  the tree stage left the clk registers' spread at 44.3 ps and 1,454 hold buffers on input ports (rel6: 34.9
  and 787), with a second buffer at the free tree's root, and rel7 ended over three of the tree's targets
  (second table). Not yet worked on.
- rel7's `rtl` check finds `u_seq.u_pivot.d_acc[51]` to `[63]` without a partner in the netlist, which
  release 1.3's netlist did not show. The cause was not found.
- rel7's first global route stopped with 16 gcells over beside the antenna bus's 512 west pins, where the
  tree stage had put their input and hold buffers; 4fd1854 reduces M4 and M6 less (0.25 and 0.10) and
  routed without overflow. The release runs 1.0 to 1.3 used 0.35 and 0.20.
- Hold at sign-off is thinner than in release 1.1: +1.7 ps on `mud` and +2.5 ps on `mud_eco` (+4.7 in
  1.1), on the port path `scan_in[8]` into a packer register's SI at FF, a register clocked 27.9 ps after the
  port's reference register there. The flow times port budgets from one register chosen at global route for
  both corners, where sign-off takes at each corner the register nearest that corner's mean (rel6:
  `u_antenna/out_data[221]` in the flow, `u_seq/u_pivot/mul_carry[0][13]` at FF in sign-off), so the flow's
  hold repair does not see sign-off's figure for port paths (runs/rel6.rst). Not mended.
- At FF two gates' registers lie more than 15 ps from the free registers' mean (-16.0 ps); the target is set at
  SS, where all lie within it.
- `mud_figures::gate_mean` in flow/clock_figures.tcl is unused since 9575117 and would stop on a dummy load;
  the file is a tree-stage input, so it goes with the next change to the tree stage.
- Known weaknesses: the rtl check leaves accumulator bits to random cycles that move them only from a random
  start (S9). The kit's SRAM and register-file views are typical only, so the macro arcs and the macro powers
  are estimates.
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
as given here is the command that built the databases of releases 1.2 and 1.3. Releases 1.0 and 1.1 were built with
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
