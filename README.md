# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros. The
design is flat: `mud` is its only level. It is not signed off: the sign-off run below fails on one port-skew
item and stops with an error in the rtl check (see Open).

![Routed layout](runs/mud_routed.png)

The picture and every figure below, but for the model error and the update loop, are from run9, a whole `make signoff` at 5e2910b from an empty
build folder (runs/run9.rst). The history of earlier runs is in runs/.

## Targets and results

| target | specification | run9 |
|---|---|---|
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 (bench workload run) |
| lanes | 2 to 4, planned 2 | 2 |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 (tests/cases/model_error.txt, `make ci` at 046e789, not part of run9) |
| update loop | at most 60 cycles | 59 (RTL assertion in the engine bench, `make ci` at 046e789, not part of run9) |
| cells | about 50,000 placed; plan corrected to the frozen RTL's 81,202 (doc/plan.rst) | 81,194 synthesized, 80,452 placed, 87,630 final (fill, tap and decap aside) |
| die | 1.6:1 at 53% starting utilization, at most 31,200 um2 | 222.912 x 139.320 um (1.600:1), 31,056 um2, core at 53.08% |
| setup, sign-off | 0 ps at every corner in both modes | +2.0 ps at SS in func |
| hold, sign-off | 0 ps at every corner in both modes | +7.6 ps at FF |
| slew and capacitance | Liberty's limits | none over |
| port registers against the mean clock arrival | within 5% of the period or 30 ps (sign-off `clocks`, at most 50 ps here) | 60.8 ps at SS, 2 of 1,738 port registers over (open) |
| clock insertion, clk registers at SS | reported | 324.8 to 448.2 ps, mean 372.2 ps; axil_clk 383.2 to 386.5 ps |
| hold buffers | reported | 1,931 (2.2% of the cells): 713 on scan hops, 77 functional, 1,141 on input ports |
| static IR | at most 2% per rail | 1.11% (7.7 mV), fed at the bump landings |
| power, workload at TT | reported | 88.3 mW (leakage 1.12 mW, clock 7.2 mW) |
| Vt mix (final) | SLVT at most 28%, RVT at least 30% | SLVT 3.2%, LVT 21.4%, RVT 75.4% (own check) |
| routing | no overflow, no violation | no overflow; 0 DRC; sign-off `routing`, `drc` and `lvs` pass |
| scan | 16 chains, balanced within 5% | 15 x 707 or 708 (clk), 1 x 168 (axil_clk); shift passes through all 16 on the final netlist |
| coverage | lines and branches at 90% | passes (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 in control | passes (sign-off `mutants`; survivors traced in doc/plan.rst) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; `clocks` open on port skew, `rtl` error; `slack` and `electrical` failed only on pending rows that no longer fail, since removed |

## Open

- Port skew: `u_seq/u_pivot/g_scale[2].rum_im[18]` ends scan chain 4 and drives `scan_out[4]` at 433.0 ps
  against clk's mean of 372.2 ps. The chains are cut in clock-leaf order after the tree, so an end could fall
  on a late gated branch. From 5584016 each chain's head and tail move to registers within 10 ps of their
  clock's mean at the tree stage (doc/design_review.rst, S8); run10, which carries that change, had reached
  detailed routing on a slower machine at this commit and has no sign-off yet (runs/run10.rst). The gated
  branches still spread over 126.7 to 371.8 ps at their gates (S7).
- rtl: the random cycles never moved `u_seq.u_pivot.d_acc[63:51]`, which the `[[retimed]]` multiplier sum bits
  feed, so the check stops with an error. run6 passed with the same synthesis, and so did run10's floorplan
  database with `--only rtl`, where lower accumulator bits also rested on the random cycles and moved (S9).
- Leakage-recovery ECO: `make signoff` now builds it as a stage (variant `leakage`) and signs off `mud_eco`,
  and `make views` writes the hand-off from its database; neither has run yet. A trial on run9's database
  moved 9,477 cells from LVT to RVT (standard-cell leakage at TT 120.69 to 104.49 uW). Its SLVT step still
  gives every swap back.
- Release 1.0 is not made: it waits on a whole `make signoff` that signs off `mud` and `mud_eco`.

Both misses stand in signoff/pending with their figures.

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
built again.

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
