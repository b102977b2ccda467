# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros and is not
signed off yet. The design is flat: `mud` is its only level.

![Routed layout](runs/mud_routed.png)

The picture is the routed layout of run `run3` at 11d212c (see runs/run3.rst), from the final stage's own
picture (`6_final.png`).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 | bench workload run in `make ci` at 046e789 |
| lanes | 2 to 4, planned 2 | 2 | same run (`FIGURE lanes 2`) |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 | tests/cases/model_error.txt |
| update loop | at most 60 cycles | 59 (RTL assertion; detection stage 28) | engine bench in `make ci` at 046e789 |
| cells | about 50,000 placed | 80,099 synthesized, 79,259 placed, 89,263 final (fill and taps aside) | run3 at 11d212c |
| setup at SS, placed | about -50 ps for the trial netlist | -6.8 ps | full-2 at a79f516 |
| setup at SS, global route | 0 ps at sign-off | -7.25 ps at one endpoint (TNS -0.021 ns); run3: -11.7 ps | run4 at 4119ab7 |
| hold at FF, global route | 0 ps at sign-off | +10.0 ps (the repair's margin; 6,370 buffers after the tree, 663 at global route) | run4 at 4119ab7 |
| port registers against the mean clock arrival | within 5% of the period or 30 ps (sign-off `clocks`) | sign-off: 66.9 ps at SS, 2 of 1,721 port registers over 50 ps (the antenna bus's branch registers); clock-pin slew 90.8 ps at TT on 10 pins (at most 60), on a leaf that also carried a register file's clock pins. run4's tree moved the two registers to -24.6 and -20.4 ps of the mean on placement wires and gave each macro its own clock buffer; not yet through sign-off | run3 at 11d212c; run4 at 4119ab7 |
| power, workload | reported | 87.2 mW (leakage 1.1 mW, clock 7.0 mW, macros 52.4 mW) over 35.1 us of the workload | run3 at 11d212c |
| routing | no overflow, no violation | global route without overflow (M2 60.0%, M5 11.5% of resources); detailed routing clean after 5 passes (20,409, 2,213, 1,209, 17, 0 violations); sign-off `routing`, `drc` and `lvs` pass | run3 at 11d212c |
| setup and hold, sign-off | 0 ps at every corner in both modes | setup -8.2 ps at SS in func (4 of 22,372 endpoints, TNS -0.021 ns); every other slack item passes, hold included. run4's ECO, on extracted wires: -25.6 ps routed, +2.3 ps after 16 Vt swaps, hold +1.3 ps (not a sign-off figure) | run3 at 11d212c; run4 at ec137a1 |
| slew | Liberty's limits | 220 pins over 320 ps at SS (port buffers, antenna bus), 3 at TT, 1 at FF; run4's ECO read 1 pin over on the routed wires after the 40% margin at global route (not a sign-off figure) | run3 at 11d212c; run4 at ec137a1 |
| outline | 1.6:1 at 53% starting utilization | core 217.296 x 135.810 um (1.600:1), 53.08%; die 221.616 x 140.130 um | full-2 at a79f516 |
| static IR | at most 2% per rail | sign-off: VDD 0.67%, VSS 0.68% at the workload's power, fed over all M9 straps (the bump landings of 7bd97b5 were not yet in that run); floorplan with bumps: VDD 0.94%, VSS 0.82% (macro power only) | run3 at 11d212c; `make ir-floorplan` at 801552b |
| scan | 16 chains, balanced within 5% | 15 x 708 or 709 (clk), 1 x 168 (axil_clk); the shift check passes through all 16 chains of the final netlist | run3 at 11d212c |
| Vt mix (final) | SLVT at most 28%, RVT at least 30% | SLVT 3.3%, LVT 19.6%, RVT 77.0% of 89,263 cells (own check on the final database) | run3 at 11d212c |
| coverage | lines and branches at 90% | 99.15% and 98.37% | `make ci` at 046e789 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (the four left are traced in doc/plan.rst, What has been run) | `signoff run --only bench,mutants` at 10338b9 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, first whole run (runs/run3.rst): 21 checks pass (lock, design, bench, coverage, size, equiv, gatesim, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, exceptions, constrained, sdc, goals); structure and crossings failed on unlisted items, listed at dee65a0 and then passing by `--only`; slack, electrical, clocks, rtl and record fail and stand in signoff/pending; mutants open (now passing by `--only`, see above). run4, which answers slack, electrical and clocks, was stopped in its ECO before sign-off (runs/run4.rst) | run3 at 11d212c |

Open items stand in signoff/pending. The rtl check's register mismatch comes from synthesis, which joined the
words of unpacked arrays into wide registers and recoded two state machines; from 0a5e22e synthesis maps them
first (`flow/synth_canonicalize.tcl`), and the check passed on that synthesized netlist alone. No layout of
that synthesis has been routed yet. Its tree (run5) put an SRAM's clock 125 ps (at FF) after the registers
feeding it, since a step of `flow/clock_gates.tcl` had moved 35 late port registers onto one branch net;
2a87964 feeds such a leaf from one buffer higher up instead (runs/run4.rst, run5).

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
| `make views` | the hand-off views in `build/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) and their check (doc/integration.rst, Views) |
| `make signoff` | everything above, then the whole `signoff run signoff/mud.toml`, then the own checks on the final database (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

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
