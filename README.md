# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros and is not
signed off yet.

![Placed layout](runs/mud_place.png)

The picture is the first placement of the full netlist (run `place-1`, see runs/).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| cycles per PRB (LANES = 2) | at most 1,280 | 1,114 | bench workload in `make ci` at 62d832c |
| lanes | 2 to 4, planned 2 | 2 | same run (`FIGURE lanes 2`) |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 | tests/cases/model_error.txt |
| update loop | at most 60 cycles | 56 (RTL assertion) | every bench run |
| synthesized cells | about 50,000 placed, ceiling 100,000 | 159,221 (not met; pivot 79,138) | place-1, RTL 7c80ca2 |
| setup at SS, placed | 0 ps at sign-off; about -50 ps at placement for the trial netlist | -808 ps | place-1 (no timing-driven placement) |
| outline | 1.6:1 at 53% starting utilization | 273.0 x 170.6 um, 53.08% | place-1 |
| static IR at the floorplan | at most 2% per rail | VDD 0.94%, VSS 0.82% (macro power only) | `make ir-floorplan`, flow at 801552b |
| scan | 16 chains | 15 x 1,068 (clk), 1 x 168 (axil_clk) | place-1 |
| Vt mix (final) | SLVT at most 28%, RVT at least 30% | not measured after a leakage ECO yet | |
| sign-off | SIGNOFF PASS | not run; lock, design and bench pass, mutants 25 of 30 caught | `make ci` at 62d832c |

Open items stand in signoff/pending and tb/pending.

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
with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy.

## Test command

    make ci

It regenerates the vectors and compares them with the committed ones, runs the unit benches, runs
`signoff run signoff/mud.toml --only lock,design,bench,mutants`, takes the design through global placement
(`make ci-place`), runs the floorplan and scan check with its bad case, and runs `signoff run --early` on the
placed database. It ends with a line of passed and failed steps.
