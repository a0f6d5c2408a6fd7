# Wellspring-SMAP

Wellspring-SMAP is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband. It takes
four space-time-stream tones per transfer, optionally Alamouti-encodes them (STBC), multiplies each tone by the 4x4
steering matrix of its 16-tone group, rotates each transmit chain by its cyclic shift (CSD) and hands four
transmit-chain tones to the IFFTs. It is one hard block, `smap`, in ASAP7 at 1.0 GHz, with 49,750 synthesized cells
(`LANES` = 5) and six SRAM macros, two `fakeram7_2048x39` for the STBC buffer and four `fakeram_256x128` for the
steering store.

![Layout of smap](doc/layout.png)

The picture shows the clean run's routed layout (`6_final.def`), drawn by `flow/scripts/picture.py`: STBC macros in
the west column, steering macros along the north edge, the tone pipeline in the centre.

The RTL is frozen at `LANES` = 5 with a latency of 10 cycles, equal in every mode, and the outline is fixed at a
die of 166.752 x 233.453 um (core 158.112 x 221.400 um). A clean `make` at 8 threads from a fresh clone built it from synthesis to the routed
layout `6_final` with no routing violation (`runs/08_closure.rst`). Sign-off of that layout is open: setup misses by
4.0 ps on one endpoint, hold by 2.4 ps on five, and 12 clock-gate test-enable pins exceed the slew limit. The ECO
round (`make eco`) repairs them on the routed database and routes only the nets that it changed, holding every
other net's wiring as it is (`runs/09_routed_eco.rst`). Its first `7_eco` passed every check of a whole sign-off
that ran (all but the faults check) except routing: five M2 corner spacing markers between routed and held nets,
which the router does not check. The round now checks each pass with the router's checker and routes the nets of
its markers again. In the release run, a fresh clone built with `make signoff THREADS=8`, the passes settled after
three (270, 10 and 4 nets), and the round ended with setup +0.4 ps, hold +2.2 ps and no slew or capacitance miss in
its own view. The hand-off views of that layout are committed in `views/`. The whole sign-off and the `--release`
run of the release layout were not run before the session ended, so the block is not signed off (Open items). The SRAMs have typical-only timing views and no layout, so every figure that rests on them is an
estimate.

## Targets and results

Each figure names the check that gave it. "Sign-off" is the whole `signoff run signoff/smap.toml -D stage=6_final
-j 4 --record` on the clean run's routed layout `6_final` at commit 1aa70b9, with the rows of `signoff/pending`
(figures in `runs/signoff.csv`, record in `runs/08_closure.rst`). "Own checks" is `checks/run_all.sh build/smap 6_final`
on the same build. Rows that name `7_eco` come from the release run's ECO layout at commit 6478e00, through the
single checks named (`runs/09_routed_eco.rst`); the whole sign-off of that layout was not run. All at `LANES` = 5.
Rows that miss are in bold.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | `7_eco`: +0.4 ps (func), +622.9 ps (shift); `6_final`: -4.0 ps | sign-off, slack (`--only slack,electrical` on `7_eco`) |
| Setup at TT and FF | >= 0 | `7_eco`: TT +155.3 ps, FF +205.6 ps (func); TT +734.0 ps, FF +794.6 ps (shift) | sign-off, slack (`--only` on `7_eco`) |
| Hold at SS, TT and FF | >= 0 | `7_eco`: SS +14.3 ps, TT +9.2 ps, FF +2.2 ps, equal in both modes; `6_final`: FF -2.4 ps | sign-off, slack (`--only` on `7_eco`) |
| Configuration clock | 200 MHz, asynchronous | 5.0 ns in the SDC, every crossing bounded by 1.0 ns | sign-off, sdc, constrained, exceptions, crossings |
| Uncertainty | 30 ps setup, 8 ps hold | as required in the SDC | sign-off, sdc |
| Port budgets | tin 450, tout 650, sld 550, reg 2000 ps | as required, through `at_mean_arrival`; port registers within the clocks check's bound at every corner | sign-off, sdc, clocks |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF | sign-off, slack |
| Full scan | 16 chains, no clock mixing | 11 chains on clk, 5 on cfg_clk, all flushed | own checks, scan flush |
| SLVT share | at most 32% of cells | 4.0% | own checks, `checks/vt_mix.tcl` |
| Starting utilization | 54% | 54.34% at floorplan at the frozen outline, 58.8% of the core with cells, taps and macros after routing | floorplan stage, sign-off placement |
| Clock slew | at most 60 ps at TT | 44.5 ps worst | sign-off, clocks |
| Static IR drop | at most 3% per rail | 2.50% (15.8 mV) worst rail, at 70.9 mW (estimate: SRAM power from the specification's figures) | sign-off, ir, power |
| Per-stage setup slack | 0 to 150 ps after routing | `7_eco`: multiply 9.2, add 0.4, rotate 72.6, round 44.8 ps (`6_final`: add -4.0) | own checks, `checks/stage_slack.tcl` on the release run's `7_eco` |
| Latency | 10 cycles, equal in every mode (frozen) | 10 to 10 over the 12 bench runs and every mode change | sign-off, bench, goals |
| Throughput | at least 151 Mtones/s | 249.2 Mtones/s | sign-off, `test=workload` |
| Size | about 50,000 cells | 49,750 synthesized (45,666 without buffers and ties) | sign-off, size |
| Outline | die at most 38,929 um2 | 38929 um2 | sign-off, placement, goals |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.5% of branches | sign-off, coverage |
| Mutants | 85% and 70% caught | 100% and 100% | sign-off, mutants |
| Planted faults | each caught | 22 of 22 | sign-off, faults |
| Gate-level simulation | every run on both netlists | 24 of 24 | sign-off, gatesim |
| DRC, LVS, routing | clean | `7_eco`: routing 6 of 6 (no router marker, open or short); `6_final`: 0 DRC violations, LVS and routing pass, SRAMs as black boxes; the kit has no antenna rules | sign-off, routing (`--only` on `7_eco`); drc, lvs on `6_final` |
| Slew, capacitance, fanout | within Liberty and SDC limits | `7_eco`: 13 of 13 items pass; `6_final`: 12 clock-gate SE pins on the `scan_mode` net over the 320 ps slew limit | sign-off, electrical (`--only` on `7_eco`) |
| Hand-off views | LEF, Liberty SS and FF, SDC per mode, checked | committed in `views/` from the release run's `7_eco`: 69 of 69 view checks, 5 of 5 rebuilt items | own checks, views; sign-off, rebuilt (`--only`) |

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
| `make eco` | The scripted ECO round on `6_final`: repair on the routed database, a detailed route of the changed nets only with every other net held as fixed wiring, a check of each pass, and the release layout `7_eco` (database, DEF, netlist, SPEF, GDS) |
| `make handoff` | LEF, Liberty at SS and FF (one session a corner), SPEF, SDC per mode, netlist and GDS of `7_eco` in `build/smap/handoff/` |
| `make views` | Copies the LEF, both Liberty files and both SDC files from the hand-off into `views/`, which is committed |
| `make signoff` | Everything above but `views`, then `signoff run signoff/smap.toml $(SIGNOFF_FLAGS)` and the project's own checks |
| `make ci` | The test command (below) |

`build/` holds every result. Stages are redone when the content of their inputs changes. `THREADS` (default 8) pins
the thread count, since runs repeat exactly at a fixed count.

## Testing

The test command, which `.ci/run` runs, is

    make ci

It runs the model's self-test, checks that the generated CSD table and test vectors match their generators, the
four-state X check and the reset synchronizer check of the RTL, the flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and ends with
the floorplan check), `signoff run signoff/smap.toml --only lock,design,bench,mutants,coverage,placement,goals
-D stage=global_place` on the legalized global placement, so that the goals judge both the bench's latency and the
die area, and `signoff run --early` on the same database. It closes with a line `N passed, M failed`. The faults
check (22 planted faults, about ten minutes) is left to the whole sign-off run.

The project's own checks, for what `signoff` does not measure, are in `checks/` and run by `checks/run_all.sh`:
the X check after reset, the reset synchronizer check, the scan flush through all 16 chains, per-stage setup slack
of the tone pipeline, the SLVT share, the floorplan check (utilization, outline, keep-outs, pin sides, macro
orientation, routing layers, chains), and the check of the hand-off views (`checks/views.py`: pins on their edges
and layers, Liberty arcs against the port budgets and the clock insertion delay, the SDC of each mode).

Each of these was seen failing once on a bad input, which it can plant itself:

| Check | Bad input | What it printed |
|---|---|---|
| `checks/xprop.sh --fault` | `rst_n` never asserted | `FAIL xprop`, control outputs unknown in 731 of 731 samples |
| `checks/reset_sync.sh --fault` | the reset synchronizer of commit bf3fd2c, which cleared its chain asynchronously | `ready_reset_n went to 0 at 12.501 ns, 0.001 ns after a rising edge`, 254 errors, `FAIL reset_sync` |
| `checks/scan_flush.sh --fault` | one flop of chain 3 rewired to `scan_in[3]` | `chain 3 shifts through 208 stages without inversion, 416 expected` |
| `checks/stage_slack.tcl` with `STAGE_WINDOW="0 1"` | a window no stage can meet | `4 of 4 stages outside 0 to 1 ps` |
| `checks/views.py --fault` | `tin_valid` moved to the east edge of the LEF, one setup arc raised to 600 ps, one input delay taken out | `fault: 3 of 3 planted defects caught`, `views: 65 passed, 4 failed` |
| `checks/vt_mix.tcl` with `VT_FAULT=1` | LVT cells swapped to SLVT in memory | `SLVT is 100.0 % of the logic cells` |
| `checks/floorplan.tcl` | a copy with one STBC macro moved 5 um and `tout_valid` on the west edge | channel, halo and pin-side items fail |
| flow stops (`make ci-flow`) | an unmatched constraint, floating scan inputs, an unbounded crossing, an off-grid macro, a disconnected supply pin | each stopped the run with an error |
| the bench | one bit flipped in an expected-output vector | `packet 0 output tone 100 mismatch`, `BENCH FAIL` |
| bench runs `apply_race`, `steer_lock`, `steer_reset`, `core_reset` | the RTL of bf3fd2c (no load protection, first-word marker, synchronous reset assertion or drop after a core reset), in a scratch copy | `sld_ready high while the load set is complete or there is none`, `packet 1 output tone 0 mismatch`, `tin_ready fell at edge 1 of the core reset, before the ready reset`, `packet 2 output tone 0 mismatch` |
| sign-off's faults check | 22 patches in `tests/faults/`, one per serious design review row (R7 twice) and per later bench case | each caught by a bench run or `checks/reset_sync.sh`, 22 of 22 on the clean run's `6_final` |
| `flow/scripts/eco_check.tcl` | the first `7_eco` of the clean run, whose routing sign-off failed | the same five M2 corner spacing markers that sign-off's routing check gave, `5 on routed nets, 10 nets to route again` |
| `flow/scripts/eco_finish.tcl` | a trial ECO layout with 37 nets left without wires | `the ECO layout has unrouted nets` |
| the model's self-test | rounding, rotation direction and Alamouti sign broken in a copy | 2 to 7 tests fail |

## Open items

The RTL is frozen (`LANES` = 5, latency 10 cycles, outline above). Later RTL changes need a reason from a report, a
review or a failing test. The changes after freeze, with their reasons, are the load protection, first-word marker,
synchronous reset assertion and drop of a cut packet after a core reset from a second review of the plan
(`doc/design_review.rst`, C1 to C5), and the spare register of the steering skid buffer, which the bench's full-buffer
case found too slow (F5). The spare register raised the starting utilization at the frozen outline from 54.02% to
54.34%.

Weaknesses known to us:

- The SRAMs have only a typical Liberty view and no layout, so timing through them, their power and the drop are
  estimates, and DRC and LVS take them as black boxes.
- The whole sign-off and `signoff run signoff/smap.toml --release` of the release layout are not run. What ran on
  it is listed in `runs/09_routed_eco.rst`: views, stage slack, and sign-off's routing, rebuilt, slack and
  electrical checks alone, all passing. DRC, LVS, IR drop, power, faults and the function checks ran on the first
  `7_eco` or on `6_final`, not on the release layout. `signoff/pending` is empty.
- The ECO round mends the clean layout's misses (1 slew buffer, 48 hold buffers, 13 cells swapped or sized) and
  routes only the changed nets, with the rest held as fixed wiring. The router does not check corner spacing
  against the held wires, so the round checks each pass with the router's checker and routes the nets of its
  markers again (three passes in the release run). The worst setup slack after the round is +0.4 ps, at the add
  stage, in its own view.
- A later `make views` in the release build ran the ECO round again, because the Makefile's list of its inputs grew
  after the round had run; it was stopped, and the views were copied by hand (`runs/09_routed_eco.rst`).
- The route stage's `repair_design` runs with `scan_mode` under case analysis, so the `scan_mode` tree is not
  repaired after global routing, and its far branch breaks the slew limit once routed. The ECO round mends it.
- The route and final stages read their SPEF once for both corners, which times hold at FF about 1.3 ps worse than
  sign-off. The ECO round and sign-off agree.
- About 6,100 hold buffers follow the tree, 3,700 of them at scan inputs, because chains stitched by place join
  registers behind different clock gates. The leaf balancing brought the count down from 9,973 on this netlist, but
  a chain order that follows the clock gates is not written.
- Two gates of the R10 fault, those of the active RU map and shifts, are caught only through the rest of its patch.
- The bench simulates only the RTL's default `LANES`; the pipeline was unit-tested at 3 to 6 lanes, the whole block
  only at 5. The phase sweep between `clk` and `cfg_clk` runs in zero-delay RTL, so it tests edge counts and event
  order, not metastability.
- The carry-save tree code of `smap_lane` and `smap_adder` is written out twice.
- The locked limits give `cells = 100000` where the specification plans about 50,000; the size check is therefore
  looser than the specification.
