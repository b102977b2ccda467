# Balclutha-MUD

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver, built as a flat ASAP7 hard
macro (top `mud`) for 1.0 GHz at the slow corner. For every PRB it takes a 16-antenna by 8-layer channel
estimate and the noise variance over a 128-bit AXI4-Stream, builds the regularized inverse P by sixteen
rank-one updates, and detects the eight layers smallest MSE first, sending each layer's nulling vector and
post-detection SINR east on a 64-bit AXI4-Stream. It also carries the FFT block's 512-bit antenna bus through
two register stages. Registers sit on a 500 MHz AXI4-Lite port. The block holds eight SRAM macros and is not
signed off yet. The design is flat: `mud` is its only level.

![Routed layout](runs/mud_routed.png)

The picture is the routed layout of run `run4` (ec137a1, with the ECO of 0a56567; see runs/run4.rst), from the
final stage's own picture (`6_final.png`).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| cycles per PRB (LANES = 2) | at most 1,280 | 1,154 | bench workload run in `make ci` at 046e789 |
| lanes | 2 to 4, planned 2 | 2 | same run (`FIGURE lanes 2`) |
| model error, 0 to 30 dB | 0.05 dB SINR, 2e-2 weights | 0.021 dB, 6.0e-3 | tests/cases/model_error.txt |
| update loop | at most 60 cycles | 59 (RTL assertion; detection stage 28) | engine bench in `make ci` at 046e789 |
| cells | about 50,000 placed | 80,099 synthesized, 79,259 placed, 89,802 final (fill and taps aside) | run3 at 11d212c; final: run4 (ec137a1, ECO of 0a56567) |
| setup at SS, placed | about -50 ps for the trial netlist | -6.8 ps | full-2 at a79f516 |
| setup at SS, global route | 0 ps at sign-off | -7.25 ps at one endpoint (TNS -0.021 ns); run3: -11.7 ps; with 0a5e22e's synthesis -2.55 ps (TNS -0.009 ns) | run4 at 4119ab7; run6 at 2a87964 |
| hold at FF, global route | 0 ps at sign-off | +10.0 ps (the repair's margin; 6,370 buffers after the tree, 663 at global route) | run4 at 4119ab7 |
| port registers against the mean clock arrival | within 5% of the period or 30 ps (sign-off `clocks`) | sign-off: 37.7 ps at SS (at most 50), 0 of 1,721 port registers over; clock-pin slew 67.2 ps at TT on 10 of 10,800 pins (at most 60), all behind one clock gate of the ingest unit (run3: 66.9 ps and 2 registers over; 90.8 ps on a leaf with a register file's clock pins). run6 (0a5e22e's synthesis): 54.9 ps, 1 of 1,734 over (a side effect of 2a87964's leaf step); clock-pin slew 51.0 ps, none over | run4 (ec137a1, ECO of 0a56567); run6 (2a87964, ECO of c2ba4d7) |
| power, workload | reported | 87.5 mW (leakage 1.1 mW, clock 7.1 mW, macros 52.4 mW) over 35.1 us of the workload | run4 (ec137a1, ECO of 0a56567) |
| routing | no overflow, no violation | global route without overflow (M2 60.1%, M5 11.5% of resources); detailed routing clean after 5 passes (20,359, 2,242, 1,222, 31, 0 violations); sign-off `routing`, `drc` and `lvs` pass | run4 (ec137a1, ECO of 0a56567) |
| setup and hold, sign-off | 0 ps at every corner in both modes | setup +2.3 ps at SS in func, hold +1.8 ps at FF; every slack item passes (the ECO swapped 16 cells to a faster Vt; run3: -8.2 ps). run6: setup +3.5 ps, hold -0.285 ps on one scan hop that no swap can slow | run4 (ec137a1, ECO of 0a56567); run6 (2a87964, ECO of c2ba4d7) |
| slew | Liberty's limits | 1 pin over at SS and TT: input485/A at 389.7 ps (at most 320), a port buffer 200 um from its pin, which 24cce54 and f2e55ce move back to its pin (run7 places so; not yet routed); run3: 220 pins. run6: 2 pins (input564/A 367.5 ps, input808/A 354.4 ps), port buffers of the same kind | run4 (ec137a1, ECO of 0a56567); run6 (2a87964, ECO of c2ba4d7) |
| outline | 1.6:1 at 53% starting utilization | core 217.296 x 135.810 um (1.600:1), 53.08%; die 221.616 x 140.130 um; frozen in `flow/config.mk` from f7f093c (0a5e22e's synthesis fills 53.24% of it; run5 and run6 were sized from that synthesis at 217.728 x 136.080 um) | full-2 at a79f516 |
| static IR | at most 2% per rail | sign-off, fed at the bump landings (`signoff/power_sources.toml`): VDD 1.14%, VSS 1.02% at the workload's power | run4 (ec137a1, ECO of 0a56567) |
| scan | 16 chains, balanced within 5% | 15 x 708 or 709 (clk), 1 x 168 (axil_clk); the shift check passes through all 16 chains of the final netlist | run4 (ec137a1, ECO of 0a56567) |
| Vt mix (final) | SLVT at most 28%, RVT at least 30% | SLVT 3.3%, LVT 20.0%, RVT 76.7% of 89,802 cells (own check on the final database) | run4 (ec137a1, ECO of 0a56567) |
| coverage | lines and branches at 90% | 99.15% and 98.37% | `make ci` at 046e789 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (the four left are traced in doc/plan.rst, What has been run) | `signoff run --only bench,mutants` at 10338b9 |
| sign-off | SIGNOFF PASS | run6, the synthesis that keeps register names (runs/run6.rst): SIGNOFF FAIL, 24 checks pass; rtl passes but for its pending rows (since removed), and the misses are one hold endpoint, one port register and two port-driven slews (signoff/pending); runs/signoff.csv is run6's. run4 24 checks pass, among them ir at the bump landings, routing, drc, lvs, structure and crossings. slack and record fail only on pending rows that no longer fail (every slack item passes, and runs/signoff.csv was written), clocks on the clock-pin slew above and a port-skew row that no longer fails; those rows are removed. Open: electrical (the port-driven slew above) and rtl (this layout predates 0a5e22e's synthesis). run3, the first whole run from a clean checkout, passed 21 checks | run6 (2a87964, ECO of c2ba4d7); run4 (ec137a1, ECO of 0a56567); run3 at 11d212c |

Open items stand in signoff/pending. The rtl check's register mismatch in run3 and run4 came from synthesis,
which joined the words of unpacked arrays into wide registers and recoded two state machines; from 0a5e22e
synthesis maps them first (`flow/synth_canonicalize.tcl`), and run6 passes the rtl check through layout. run6's
floorplan was still sized from that synthesis (217.728 x 136.080 um); from f7f093c the outline frozen with the
RTL stands in `flow/config.mk`. run7, with the frozen outline, port buffers at their pins (24cce54, f2e55ce)
and leaf buffers among their sinks (6098e27), was placed and was in its tree step at this commit
(runs/run7.rst).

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
