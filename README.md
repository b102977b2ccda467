# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros and is not
signed off yet.

![Placed layout](runs/mud_place.png)

The picture is the placement of run `full-2` (see runs/).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 | bench workload in `make ci` at 7f4c2aa |
| lanes | 2 to 4, planned 2 | 2 | same run (`FIGURE lanes 2`) |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 | tests/cases/model_error.txt |
| update loop | at most 60 cycles | 58 (RTL assertion; detection stage 27) | engine bench at 7f4c2aa |
| synthesized cells | about 50,000 placed, ceiling 100,000 | 94,489 (above the plan; pivot 32,448) | `make ci` at 7f4c2aa; 159,221 in place-1 |
| setup at SS, placed | 0 ps at sign-off; about -50 ps at placement for the trial netlist | -1,109 ps (pivot operand select, no timing repair) | place-2 at 7f4c2aa |
| outline | 1.6:1 at 53% starting utilization | 227.2 x 142.0 um core, 53.00% | `make ci` at 7f4c2aa |
| static IR at the floorplan | at most 2% per rail | VDD 0.94%, VSS 0.82% (macro power only) | `make ir-floorplan`, flow at 801552b |
| scan | 16 chains | 15 x 716 or 717 (clk), 1 x 168 (axil_clk) | `make ci` at 7f4c2aa |
| Vt mix (final) | SLVT at most 28%, RVT at least 30% | not measured after a leakage ECO yet | |
| sign-off | SIGNOFF PASS | not run; lock, design and bench pass, mutants 25 of 30 caught (open) | `make ci` at 7f4c2aa |

Open items stand in signoff/pending.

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
| `make cts`, `make route`, `make final` | clock trees, routing, fill, final report and GDS |
| `make signoff` | everything above, then the whole `signoff run signoff/mud.toml`, then the own checks on the final database |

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
