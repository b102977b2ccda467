# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros. The
design is flat: `mud` is its only level. The hand-off is `mud_eco`, the signed-off `mud` after a
leakage-recovery ECO that only swaps cells between Vt flavours of one footprint.

**Release 1.1 is commit fd6e81d**. Its release run, rel2, a whole `make signoff` on a fresh
clone of that commit, gave SIGNOFF PASS on `mud` and on `mud_eco`, and the own checks passed 8 of 8
(runs/rel2.rst). It reused run10's stages by their content keys (runs/run10.rst records how they were built)
and rebuilt the leakage ECO. Release 1.0 (commit 8057245, run rel1, runs/rel1.rst) signed off
the same `mud`; 1.1 differs only in the ECO, whose SLVT step now keeps its swaps.

![Final layout](runs/mud_release.png)

## Targets and results

Every figure below, but for the model error and the update loop, is from rel2 at fd6e81d: its sign-off
reports, own checks and views, and the flow's reports of the stages that it reused (cells placed, clock
insertion, hold buffers). Where `mud` and `mud_eco` differ, both are given.

| target | specification | rel2 |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS on `mud` (28 checks) and `mud_eco` (29 checks); signoff/pending empty |
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 (sign-off bench, workload run) |
| lanes | 2 to 4, planned 2 | 2 |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 (tests/cases/model_error.txt, `make ci` at 046e789, not part of rel2) |
| update loop | at most 60 cycles | 59 (RTL assertion in the engine bench, `make ci` at 046e789, not part of rel2) |
| cells | about 50,000 placed; plan corrected to the frozen RTL's 81,202 (doc/plan.rst) | 81,194 synthesized, 80,452 placed, 87,552 final (fill, tap and decap aside) |
| die | 1.6:1 at 53% starting utilization, at most 31,200 um2 | 222.912 x 139.320 um (1.600:1), 31,056 um2, core at 53.08% |
| setup, sign-off | 0 ps at every corner in both modes | +2.4 ps (`mud`), +2.5 ps (`mud_eco`), SS in func |
| hold, sign-off | 0 ps at every corner in both modes | +4.7 ps at FF, both |
| slew and capacitance | Liberty's limits | none over |
| port registers against the mean clock arrival | within 5% of the period or 30 ps (sign-off `clocks`, at most 50 ps here) | 43.1 ps at SS in func, 0 of 1,735 port registers over |
| clock insertion, clk registers at SS | reported | 323.4 to 448.0 ps, mean 372.6 ps; axil_clk 381.6 to 385.8 ps |
| hold buffers | reported | 1,912 named at the top: 676 on scan hops, 51 functional, 1,185 on input ports. The count left out those that the repair puts inside modules (from 4e4483f counted too; on cfc7135's tree stage rebuilt here, 703 of 1,932) |
| static IR | at most 2% per rail | 1.10% (7.7 mV) on VSS, fed at the bump landings |
| power, workload at TT | reported | 88.33 mW (`mud`), 88.07 mW (`mud_eco`); clock 7.2 mW |
| leakage at TT, before and after the ECO | reported | see the table below |
| Vt mix, standard cells (`mud_eco`) | SLVT at most 28%, RVT at least 30% | SLVT 2.1%, LVT 12.6%, RVT 85.2% (own check) |
| ECO frozen database | ports, logic, tree, placement, pins, outline and M1 to M9 unchanged | `mud_eco` `frozen`: 25 of 25 items, 0 changes |
| routing | no overflow, no violation | no overflow; 0 DRC; sign-off `routing`, `drc` and `lvs` pass |
| scan | 16 chains, balanced within 5% | 15 x 707 or 708 (clk), 1 x 168 (axil_clk); shift passes through all 16 on both final netlists |
| coverage | lines and branches at 90% | passes (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 in control | passes (sign-off `mutants`; survivors traced in doc/plan.rst) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | `make views` on rel2's build: view check passes; FF clock-to-output 0.52 to 0.59 of SS (doc/integration.rst) |

Leakage at TT and the Vt share of the standard cells (fill, tap and decap aside) before and after the
leakage-recovery ECO, rel2:

| figure, corner TT | before (`mud`) | after (`mud_eco`) |
|---|---|---|
| leakage of the block, workload run (sign-off `power`, macros included) | 1.116 mW | 1.091 mW |
| leakage of the standard cells (the ECO's report) | 119.37 uW | 85.35 uW |
| SLVT (own check, of 87,552 cells) | 2,716 (3.1%) | 1,878 (2.1%) |
| LVT | 18,806 (21.5%) | 11,073 (12.6%) |
| RVT | 66,030 (75.4%) | 74,601 (85.2%) |

The macros' typical figure is most of the block's leakage, and no Vt swap reaches it.

## Closed and open

Closed in releases 1.0 and 1.1: SIGNOFF PASS on `mud` at the 1.6:1 die with an empty pending list; the
leakage ECO with its own sign-off configuration (signoff/mud_eco.toml) and SIGNOFF PASS on `mud_eco`; the
hand-off views from the ECO's database; the integration notes (doc/integration.rst). In 1.1 the ECO's SLVT
step keeps 838 of its swaps, where in 1.0 one path end with nothing to blame sent all of them back.

Open (release 1.1 has no sign-off miss; the next release's candidate rel3 has one):

- The balanced clock tree of the next release (1.2): every clock gate sized, split by location and balanced
  against the free registers by measured delays (doc/plan.rst, Clock trees). Its whole run rel3 began from an
  empty build folder and reached the leakage ECO (runs/rel3.rst, picture runs/mud_rel3.png). On its final
  extracted database at SS the clk registers lie within 34.6 ps (124.6 in release 1.1), 152 of the 153 gates'
  means within 15 ps of the free registers' (one clone at +17.5 ps, a first miss of that target), 1,480 hold
  buffers by release 1.1's count (1,912; 2,657 with those inside modules), setup +2.2 ps and hold +5.2 ps on the
  flow's SDC. Its sign-off failed only on clock-pin slew at TT, 64.3 ps against 60 on 10 pins of one leaf
  (the leaf-buffer moves that mended this were removed with the old steps); port skew passed (sign-off figure 17.6 ps
  against 43.1 in release 1.1) without the removed port steps. Release 1.1 stands.
- Known weaknesses: the rtl check leaves accumulator bits to random cycles that move them only from a random
  start (S9); in release 1.1 the gated clock branches spread over 126.8 to 371.9 ps at their gates (S7). The
  kit's SRAM and register-file views are typical only, so macro arcs, the worst hold path (into an SRAM address pin) and
  the macro powers are estimates.
- Not run: dynamic IR and electromigration, gate-level simulation with delays, ATPG (doc/integration.rst).

The RTL is frozen at commit ecd6a9d. From here an RTL change needs a reason from a report, a review finding or
a failing test, stated in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the vector generator |
| tb/ | top-level testbench, macro models, unit benches |
| tests/ | generated vectors (tests/cases/) and the arithmetic unit benches |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS configuration and the project's Tcl for each stage |
| scripts/ | CI driver, floorplan and scan check, cell count by unit |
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
| `make eco` | ECO on the routed database: extracted timing at both corners, Vt swaps for setup, slew and hold, then repair and routing of the changed nets for what the swaps leave (`ECO_NEW_CELLS=0`: swaps alone, no new wire) |
| `make final` | fill, final report and GDS |
| `make eco-leakage` | the leakage-recovery ECO on the final database (`flow/eco_leakage.tcl`): Vt swaps only, written with its GDS as the variant `leakage`, signed off as `mud_eco` (signoff/mud_eco.toml) |
| `make views` | the hand-off views in `build/views/` from the ECO's database (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, pins by edge and layer) and their check (doc/integration.rst, Views) |
| `make signoff` | everything above but the views, then the whole `signoff run` of `signoff/mud.toml` and of `signoff/mud_eco.toml`, then the own checks on both final databases (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

Each stage is kept while the content of its inputs is unchanged (`scripts/stage.py`): a build folder kept
beside a fresh checkout is reused up to the first stage whose inputs differ, and everything from there on is
built again. Every stage runs on 12 threads, the count of the release runs: the Makefile fixes it (a
`NUM_CORES` on the command line is overridden) and it is part of the first stage's key, so `make signoff`
as given here is the command that built the released databases. Releases 1.0 and 1.1 were built with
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
