# Wellspring-SMAP

Wellspring-SMAP is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband. It takes
four space-time-stream tones per transfer, optionally Alamouti-encodes them (STBC), multiplies each tone by the 4x4
steering matrix of its 16-tone group, rotates each transmit chain by its cyclic shift (CSD) and hands four
transmit-chain tones to the IFFTs. It is one hard block, `smap`, in ASAP7 at 1.0 GHz, with 48,831 synthesized cells
(`LANES` = 5) and six SRAM macros, two `fakeram7_2048x39` for the STBC buffer and four `fakeram_256x128` for the
steering store.

![Layout of smap](doc/layout.png)

The picture shows the release layout (`7_eco.def`), drawn by `flow/scripts/picture.py`: STBC macros in the west
column, steering macros along the north edge, the tone pipeline in the centre.

The RTL is frozen at `LANES` = 5 with a latency of 10 cycles, equal in every mode, and the outline is fixed at a
die of 166.752 x 233.453 um (core 158.112 x 221.400 um). The block is routed to GDS with no routing violation, and a
whole `signoff run signoff/smap.toml` on the release layout gave `SIGNOFF PASS smap: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`. The project's own checks pass. The layout was built stage by stage with `make`, but
no single `make signoff` from a clean checkout has been run yet. The SRAMs have typical-only timing views and no
layout, so every figure that rests on them is an estimate. Both points are under Open items.

## Targets and results

Each figure names the run that gave it. "Sign-off" is the whole `signoff run signoff/smap.toml --record` on the
release layout `build/smap/7_eco` (`runs/07_second_pass.rst`, figures in `runs/signoff.csv`), "own checks" is
`checks/run_all.sh` on the same build, and "CI" is `make ci` in a fresh clone. All at `LANES` = 5.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +8.5 ps (func), +714.6 ps (shift) | sign-off, slack |
| Hold at SS, TT and FF | >= 0 | +0.3 ps at FF, +12.1 ps at SS, +5.0 ps at TT, in both modes | sign-off, slack |
| Configuration clock | 200 MHz, asynchronous | 5.0 ns in the SDC, every crossing bounded by 1.0 ns | sign-off, sdc, constrained, exceptions, crossings |
| Uncertainty | 30 ps setup, 8 ps hold | as required in the SDC | sign-off, sdc |
| Port budgets | tin 450, tout 650, sld 550, reg 2000 ps | as required, through `at_mean_arrival`; port registers within 40.1 ps of their mean at SS (limit 50) | sign-off, sdc, clocks |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF | sign-off, slack |
| Full scan | 16 chains, no clock mixing | 11 chains on clk (434 to 438 flops), 5 on cfg_clk (375 to 379) | own checks, scan flush on `7_eco.v` |
| Clock gating | throughout | 110 clock gates | synthesis |
| SLVT share | at most 32% of cells | 4.2% | own checks, `checks/vt_mix.tcl` |
| Starting utilization | 54% | 54.02% at floorplan, 56.3% placed | floorplan check |
| Outline | aspect 1.4 | die 1.4000, core 1.4003 | floorplan check |
| Clock slew | at most 60 ps at TT | 44.1 ps worst | sign-off, clocks |
| Static IR drop | at most 3% per rail | VDD 2.25% (14.2 mV), VSS 2.50% (15.8 mV), at 70.1 mW (estimate: SRAM power from the specification's figures) | sign-off, ir |
| Per-stage setup slack | 0 to 150 ps after routing | multiply 8.5, add 15.5, rotate 74.2, round 52.5 ps | own checks, `checks/stage_slack.tcl` |
| Latency | at most 13 cycles, equal in every mode | 10 in each of the 12 bench runs | sign-off, bench, goals |
| Throughput | at least 151 Mtones/s | 249.2 Mtones/s | sign-off, `test=workload` |
| Size | about 50,000 cells | 48,831 synthesized (44,830 without buffers and ties) | sign-off, size |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.4% of branches | sign-off, coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | sign-off, mutants |
| Gate-level simulation | every run on both netlists | 24 of 24 | sign-off, gatesim |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (6 of 6,759 registers by 64 random runs) | sign-off, equiv, rtl |
| DRC, LVS, routing | clean | pass (258 rules, SRAMs as black boxes); the kit has no antenna rules, so antenna is not applicable | sign-off, drc, lvs, routing |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block's specification: data flow, cycle budget, widths, memories, clocking, floorplan, power grid |
| `doc/interface.rst` | Ports, registers, timing at the ports, arithmetic and resets, enough to verify from |
| `doc/design_review.rst` | Review findings R1 to R15, their fixes and the test or run that covers each |
| `doc/integration.rst` | Notes for chip integration: views, constraints, reset order, clocks |
| `runs/` | The table of runs and a record of each run that decided something |

## Building

The repository builds from its own checkout with the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and the
`signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` at run time and nothing of it is copied here.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement, chain stitching, repair, detailed placement |
| `make cts route final` | Clock tree, global and detailed routing, fill, final database (`6_final`), DEF, netlist and GDS |
| `make eco` | The scripted ECO round on `6_final`, which writes the release layout `7_eco` (database, DEF, netlist, SPEF, GDS) |
| `make handoff` | LEF, Liberty at SS and FF (one session a corner), SPEF, SDC per mode, netlist and GDS of `7_eco` in `build/smap/handoff/` |
| `make signoff` | Everything above, then `signoff run signoff/smap.toml` and the project's own checks |
| `make ci` | The test command (below) |

`build/` holds every result. Stages are redone when the content of their inputs changes. `THREADS` (default 8) pins
the thread count, since runs repeat exactly at a fixed count.

## Testing

The test command, which `.ci/run` runs, is

    make ci

It runs the model's self-test, checks that the generated CSD table and test vectors match their generators, runs
`signoff run signoff/smap.toml --only lock,design,bench,mutants,coverage,goals`, the four-state X check of the RTL, the flow
through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, and ends with the floorplan check), and `signoff run --early` on the placed database.
It closes with a line `N passed, M failed`.

The project's own checks, for what `signoff` does not measure, are in `checks/` and run by `checks/run_all.sh`:
the X check after reset, the reset synchronizer check, the scan flush through all 16 chains, per-stage setup slack of the tone pipeline, the SLVT
share, and the floorplan check (utilization, outline, keep-outs, pin sides, macro orientation, routing layers,
chains).

Each of these was seen failing once on a bad input, which it can plant itself:

| Check | Bad input | What it printed |
|---|---|---|
| `checks/xprop.sh --fault` | `rst_n` never asserted | `FAIL xprop`, control outputs unknown in 731 of 731 samples |
| `checks/reset_sync.sh --fault` | the reset synchronizer of commit bf3fd2c, which cleared its chain asynchronously | `ready_reset_n went to 0 at 12.501 ns, 0.001 ns after a rising edge`, 254 errors, `FAIL reset_sync` |
| `checks/scan_flush.sh --fault` | one flop of chain 3 rewired to `scan_in[3]` | `chain 3 shifts through 208 stages without inversion, 416 expected` |
| `checks/stage_slack.tcl` with `STAGE_WINDOW="0 1"` | a window no stage can meet | `4 of 4 stages outside 0 to 1 ps` |
| `checks/vt_mix.tcl` with `VT_FAULT=1` | LVT cells swapped to SLVT in memory | `SLVT is 100.0 % of the logic cells` |
| `checks/floorplan.tcl` | a copy with one STBC macro moved 5 um and `tout_valid` on the west edge | channel, halo and pin-side items fail |
| flow stops (`make ci-flow`) | an unmatched constraint, floating scan inputs, an unbounded crossing, an off-grid macro, a disconnected supply pin | each stopped the run with an error |
| the bench | one bit flipped in an expected-output vector | `packet 0 output tone 100 mismatch`, `BENCH FAIL` |
| bench runs `apply_race`, `steer_lock`, `steer_reset`, `core_reset` | the RTL of bf3fd2c (no load protection, first-word marker, synchronous reset assertion or drop after a core reset), in a scratch copy | `sld_ready high while the load set is complete or there is none`, `packet 1 output tone 0 mismatch`, `tin_ready fell at edge 1 of the core reset, before the ready reset`, `packet 2 output tone 0 mismatch` |
| the model's self-test | rounding, rotation direction and Alamouti sign broken in a copy | 2 to 7 tests fail |

## Open items

The RTL is frozen (`LANES` = 5, latency 10 cycles, outline above). Later RTL changes need a reason from a report, a
review or a failing test. The changes after freeze, with their reasons, are the load protection, first-word marker,
synchronous reset assertion and drop of a cut packet after a core reset from a second review of the plan
(`doc/design_review.rst`, C1 to C5).

`signoff/pending` is empty: no check fails on the release layout. The record is `runs/07_second_pass.rst`, and the
hand-off views (`make handoff`) were written from the same layout, Liberty at SS and FF in sessions of their own.

Not yet done: a single `make signoff` from a clean checkout, which takes about three hours on this machine. The
release layout was built with the same scripts, but its stages up to global route ran in side builds and were taken
over (below).

Weaknesses known to us:

- The SRAMs have only a typical Liberty view and no layout, so timing through them, their power and the drop are
  estimates, and DRC and LVS take them as black boxes.
- Hold at FF is met by 0.3 ps (a scan path into the output register) and setup at SS by 8.5 ps. The flow repairs hold
  with a 10 ps margin and the SRAM pins with 17 ps more, but the ECO stage has no working routed repair: on this
  layout it stopped with RSZ-0074, so a hold miss found after routing would stay for sign-off.
- The stages of the release layout from synthesis to global route ran at 4 threads in side builds beside another
  run, and their databases were taken over for detailed routing and the later stages at 8 threads. `make` at the
  default `THREADS` = 8 runs them all at 8 and may give slightly different figures.
- The flow adds about 5,000 hold buffers after the tree, mostly at the SRAM inputs and on scan shift paths.
- The bench simulates only the RTL's default `LANES`; the pipeline was unit-tested at 3 to 6 lanes, the whole block
  only at 5. The bench keeps `clk` and `cfg_clk` at a fixed ratio and phase, and does not force the steering skid
  buffer full. An apply armed in the same cycle as a packet start is not tested.
- The carry-save tree code of `smap_lane` and `smap_adder` is written out twice.
- The locked limits give `cells = 100000` where the specification plans about 50,000; the size check is therefore
  looser than the specification, and the 48,831 synthesized cells meet both.
