# Wellspring-SMAP

Wellspring-SMAP is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband. It takes
four space-time-stream tones per transfer, optionally Alamouti-encodes them (STBC), multiplies each tone by the 4x4
steering matrix of its 16-tone group, rotates each transmit chain by its cyclic shift (CSD) and hands four
transmit-chain tones to the IFFTs. It is one hard block, `smap`, in ASAP7 at 1.0 GHz, with 48,515 synthesized cells
(`LANES` = 5) and six SRAM macros, two `fakeram7_2048x39` for the STBC buffer and four `fakeram_256x128` for the
steering store.

![Layout of smap](doc/layout.png)

The picture shows the routed database (`6_final.def`), drawn by `flow/scripts/picture.py`: STBC macros in the
west column, steering macros along the north edge, the tone pipeline in the centre.

The RTL is frozen at `LANES` = 5 with a latency of 10 cycles, equal in every mode, and the outline is fixed at a
die of 166.752 x 233.453 um (core 158.112 x 221.400 um). The block is routed to GDS with no routing violation, and
every sign-off check group has been run on it, but it is **not signed off**: setup (-3.0 ps), hold (-3.1 ps), slew
on the `scan_mode` net, port register skew and the VSS drop still miss, and no single whole `signoff run` has been
made. What is closed and what is open is listed under Open items.

## Targets and results

Each figure names the run that gave it. "Placed" is `build/smap/place.odb`, "routed" is `build/smap/6_final.odb`
with the signoff command's own extraction (`runs/06_first_signoff.rst`), both at `LANES` = 5; "CI" is `make ci` in a
fresh clone.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | -3.0 ps on one endpoint (+1.3 ps placed) | routed, signoff slack |
| Hold at FF | >= 0 | -3.1 ps on 12 SRAM write-data pins | routed, signoff slack |
| Configuration clock | 200 MHz, asynchronous | 5.0 ns in the SDC, every crossing bounded by 1.0 ns | routed, signoff sdc, constrained, exceptions, crossings pass |
| Uncertainty | 30 ps setup, 8 ps hold | as required in the SDC | routed, signoff sdc pass |
| Port budgets | tin 450, tout 650, sld 550, reg 2000 ps | as required, through `at_mean_arrival`; port register skew 61.9 ps against 50 ps | routed, signoff sdc pass, clocks fail |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF | routed, signoff slack |
| Full scan | 16 chains, no clock mixing | 11 chains on clk (431 to 438 flops), 5 on cfg_clk (377 to 378) | scan flush on the final netlist: pass |
| Clock gating | throughout | 110 clock gates | synthesis |
| SLVT share | at most 32% of cells | 4.2% | routed, `checks/vt_mix.tcl` |
| Starting utilization | 54% | 53.95% at floorplan, 56.1% placed | placed |
| Outline | aspect 1.4 | die 1.4000, core 1.4003 | floorplan check |
| Clock slew | at most 60 ps at TT | 53.6 ps worst | routed, flow check; signoff clocks slew items pass |
| Static IR drop | at most 3% per rail | VDD 2.98%, VSS 4.39%, at 70.1 mW (estimate: SRAM power from the specification's figures) | routed, signoff ir |
| Per-stage setup slack | 0 to 150 ps after routing | multiply -3.0, add 2.8, rotate 74.6, round 29.8 ps | routed, `checks/stage_slack.tcl` |
| Latency | at most 13 cycles, equal in every mode | 10 in each of the 12 bench runs | CI, bench, goals |
| Throughput | at least 151 Mtones/s | 249.2 Mtones/s | CI, `test=workload` |
| Size | about 50,000 cells | 48,515 synthesized | synthesis |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.4% of branches | CI |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | CI |
| Gate-level simulation | every run on both netlists | 24 of 24 | routed, signoff gatesim |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (6 of 21,035 rtl points by random cycles) | routed, signoff equiv, rtl |
| DRC, LVS, routing, antenna | clean | pass (DRC on 82 of 408 windows, SRAMs as black boxes) | routed, signoff decks and layout |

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
review or a failing test.

Closed on the routed block, with the run in `runs/06_first_signoff.rst`: size, structure, crossings, equiv, rtl,
gatesim, placement, macros, grid, antenna, routing, DRC, LVS, corners, parasitics, sdc, constrained, exceptions and
power, and in CI lock, design, bench, coverage, mutants and goals. The project's own floorplan, X, scan flush and
SLVT checks pass.

Open, each listed with its figure in `signoff/pending`:

- setup -3.0 ps on one multiply-stage endpoint and hold -3.1 ps on 12 SRAM write-data pins, for the scripted ECO
  stage (`make eco`), which has not been run yet;
- slew on the `scan_mode` net, which reaches all 110 clock gates without a buffer tree;
- port register skew of 61.9 ps against 50 ps on three load-port registers;
- the VSS drop of 4.39% at the centre of the lanes (VDD 2.98%);
- the multiply stage's slack, 3 ps under the window of 0 to 150 ps, with the setup miss above;
- the record of the main figures (`runs/signoff.csv`), which the first whole run writes.

Weaknesses known to us:

- The SRAMs have only a typical Liberty view and no layout, so timing through them, their power and the drop are
  estimates, and DRC and LVS take them as black boxes.
- The flow adds 4,975 hold buffers after the tree, mostly at the SRAM inputs and on scan shift paths.
- The bench simulates only the RTL's default `LANES`; the pipeline was unit-tested at 3 to 6 lanes, the whole block
  only at 5. The bench keeps `clk` and `cfg_clk` at a fixed ratio and phase, and does not force the steering skid
  buffer full.
- The carry-save tree code of `smap_lane` and `smap_adder` is written out twice.
- The locked limits give `cells = 100000` where the specification plans about 50,000; the size check is therefore
  looser than the specification, and the 48,515 synthesized cells meet both.
