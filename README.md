# Wellspring-SMAP

Wellspring-SMAP is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband. It takes
four space-time-stream tones per transfer, optionally Alamouti-encodes them (STBC), multiplies each tone by the 4x4
steering matrix of its 16-tone group, rotates each transmit chain by its cyclic shift (CSD) and hands four
transmit-chain tones to the IFFTs. From version 1.2 it also reports, per transmit chain, a tone sent clipped
(`STATUS` bits `CLIPPED0` to `CLIPPED3`), so that transmit power control can back off the digital gain. It is one
hard block, `smap`, in ASAP7 at 1.0 GHz, with 49,160 synthesized cells (`LANES` = 5) and six SRAM macros, two
`fakeram7_2048x39` for the STBC buffer and four `fakeram_256x128` for the steering store. The die is 166.752 x
233.453 um (core 158.112 x 221.400 um); the latency is 10 cycles in every mode.

![Layout of smap](doc/layout.png)

The release layout of 1.1 (`make picture`, `flow/scripts/picture.py`): STBC macros in the west column, steering
macros along the north edge, the tone pipeline in the centre. Version 1.2 is this layout with the cells of the
clip-status change added (below, new cells in red, drawn by `flow/scripts/clip_picture.py`).

![Clip-status ECO, new cells in red](doc/clip_layout.png)

## Versions

**Main, after 1.2.** The clip status is now part of the RTL itself (`rtl/`, `model/`, `tb/`, `tests/`), its five
planted faults are in `tests/faults/` and `signoff/smap.toml`, and the ECO's patches, configuration
(`smap_clip`) and scripts have left main. `make signoff` on main builds and signs off a new layout of this RTL,
which is not yet a release: the 1.2 text below describes the release, which is rebuilt from a checkout of f4fe23b
with that commit's own `make signoff`.

**Version 1.2** is signed off at commit f4fe23b:

    SIGNOFF PASS smap: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS smap_clip: 32 passed; not applicable: antenna, levels

with `--release` and nothing pending, and the project's own checks passed 8 of 8 on each layout. It is version 1.1
with the clip status added as a functional ECO on 1.1's routed layout (`7_eco`). The 1.1 RTL and scripts stay as
they are, so make still rebuilds 1.1. `eco/clip_status/` patches a copy of the RTL, model, bench and cases into
`build/smap_clip/`; the 1.1 synthesis script synthesizes the patched RTL; `flow/scripts/clip_patch.py` takes the
fan-in cones of the 15 new and 4 changed registers from that netlist; and `flow/scripts/clip.tcl` adds those cells
in free sites next to the logic that they serve (lifting fill only), hangs the new flops on existing leaves of their
own clocks, stitches the 11 scan flops into existing chains, repairs hold on the touched paths, and routes only the
nets that it made or changed, with every other net held as fixed wiring, checking each pass. The ECO has its own
sign-off configuration, `signoff/smap_clip.toml`, with the same limits, a `[frozen]` table on 1.1's `7_eco` and its
own goals. The release run is `runs/15_release_1_2.rst`: a fresh clone with an empty `build/` ran `make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`, which built 1.1 and the ECO from synthesis and signed off both; it lay
where `signoff` finds no locked limits, so the same build was signed off again beside them at f4fe23b, with no stage
redone, which gave the verdicts above. The separate `--record` runs of both names on that build left
`runs/signoff.csv` as committed. A second clean run of a fresh clone of f4fe23b beside the
locked limits, started as confirmation, was killed for lack of memory in its route stage while the sign-offs ran
beside it (open items).

**Version 1.1** is signed off at commit 8f25342 (`runs/13_release_1_1.rst`). It reworked the clock tree and the
scan order of 1.0. `make final eco handoff` rebuilds it (views in `build/smap/handoff/`), and `make signoff` signs
it off as `signoff/smap.toml` beside 1.2. **Version 1.0** is signed off at commit cfb377b (`runs/10_release.rst`) and
is rebuilt from a checkout of that commit with its own README's `make signoff`, in about five hours.

## Version 1.2 against 1.1

From the release run (`runs/15_release_1_2.rst`): `smap` on the 1.1 layout rebuilt in that run, whose figures equal
the 1.1 release's, and `smap_clip` on the ECO layout.

| Figure | 1.1 | 1.2 | Target |
|---|---|---|---|
| Cells added / removed / resized / moved | | 88 / 0 / 0 / 0 (65 logic, 11 scan flops, 4 plain flops, 8 hold buffers; 431 fill cells lifted) | at most 125 added, no start cell moved or removed |
| Nets rerouted | | 311 (88 new; 223 existing: 55 whose pins changed, 158 neighbours of new cells, 10 for check markers; 0 unexplained) | at most 560 |
| Ports, pins, pin order, outline | | unchanged (`frozen`, 0 changes each) | unchanged |
| ECO wall time, 1.1 `7_eco` to the ECO layout, THREADS=8 | | 2,753 s (1,245 s in the first ECO run, same result) | at most 1 h |
| Equivalence | `equiv`, `rtl` pass | pass, every compare point proved (no random-cycle note) | pass |
| Worst setup at SS (func / shift) | +2.5 / +662.6 ps | +2.6 / +540.4 ps | at least 0 |
| Worst hold at FF | +9.0 ps | +7.7 ps | at least +5 ps |
| Stage slacks multiply / add / rotate / round | 2.5 / 14.9 / 76.1 / 58.5 ps | 2.6 / 14.9 / 77.9 / 60.3 ps | 0 to 150 ps |
| `clk` insertion at the registers, SS | 224.8 to 317.8 ps | 224.9 to 317.9 ps | spread at most 100, largest at most 340 ps |
| Clock slew at TT | 58.5 ps | 58.5 ps | at most 60 ps |
| IR drop VDD / VSS | 2.26% / 2.51% | 2.26% / 2.51% | at most 3% |
| Power at SS over the workload window | 70.81 mW | 70.83 mW | reported |
| Cell area | 7,578.1 um2 | 7,589.9 um2 | |
| SLVT share of the logic cells | 3.8% | 3.9% | at most 32% |

## Targets and results

Every figure comes from the release run of 1.2 (`runs/15_release_1_2.rst`): "sign-off" is `signoff run
signoff/smap_clip.toml -j 12 --release` on the ECO layout, and "own checks" is `checks/run_all.sh --sources
build/smap_clip --start build/smap build/smap_clip`. All at `LANES` = 5. No row misses. The 1.1 figures are in
`runs/13_release_1_1.rst`, the 1.0 figures in `runs/10_release.rst`.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +2.6 ps (func, at `real_carry[12]` of the multiply stage of `lane[1]`), +540.4 ps (shift, the bounded crossing from `transfer_clear_sticky_reg` to `clipped_sticky[1]_reg`) | sign-off, slack |
| Setup at TT and FF | >= 0 | TT +170.7 ps, FF +213.4 ps (func); TT +679.5 ps, FF +759.0 ps (shift) | sign-off, slack |
| Hold at SS, TT and FF | >= 0 (from 1.1: at least +5 ps at FF) | SS +14.3 ps, TT +13.6 ps, FF +7.7 ps, equal in both modes | sign-off, slack |
| Configuration clock | 200 MHz, asynchronous | 5.0 ns in the SDC, every crossing bounded by 1.0 ns, the status synchronizer 11 bits wide | sign-off, sdc, constrained, exceptions, crossings |
| Uncertainty | 30 ps setup, 8 ps hold | as required in the SDC | sign-off, sdc |
| Port budgets | tin 450, tout 650, sld 550, reg 2000 ps | as required, through `at_mean_arrival`; port registers within the clocks check's bound at every corner (worst 30.5 ps of 50 at SS on `clk`) | sign-off, sdc, clocks |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF | sign-off, slack |
| Full scan | 16 chains, no clock mixing | 16 chains (11 on clk, 5 on cfg_clk), longest 454 flops, all flushed on the ECO netlist | own checks, scan flush |
| SLVT share | at most 32% of cells | 3.9% of the logic cells (2.5% with taps, fill and decaps) | own checks, `checks/vt_mix.tcl` |
| Starting utilization | 54% | 54.22% at floorplan at the frozen outline (1.1's floorplan) | own checks, floorplan |
| Clock slew | at most 60 ps at TT | 58.5 ps worst (`u_pipe.lane[4].u_lane.real_carry[30]_reg/CLK`) | sign-off, clocks |
| Static IR drop | at most 3% per rail | VDD 2.26% (14.2 mV), VSS 2.51% (15.8 mV), at the SRAMs' power from the specification (estimate) | sign-off, ir |
| Power | (figure of the specification's grid plan) | 70.83 mW at SS over the workload's traffic window, 51.07 mW of it in the SRAMs (estimate), 3.04 mW in the clock tree, 1.51 mW leakage | sign-off, power |
| Per-stage setup slack | 0 to 150 ps after routing | multiply 2.6, add 14.9, rotate 77.9, round 60.3 ps | own checks, `checks/stage_slack.tcl` |
| Latency | 10 cycles, equal in every mode (frozen) | 10 to 10 over the 12 bench runs and every mode change | sign-off, bench, goals |
| Throughput | at least 151 Mtones/s | 249.2 Mtones/s | sign-off, `test=workload` |
| Clip status | as `doc/interface.rst` says, bit for bit with the patched model in every run | 12 of 12 bench runs, 24 of 24 gate-level runs on both netlists, 5 of 5 planted faults of the change caught | sign-off, bench, gatesim, faults |
| Size | about 50,000 cells | 49,160 synthesized (45,090 without buffers and ties) | sign-off, size |
| Outline | die at most 38,929 um2 | 38,929 um2, unchanged from 1.1 | sign-off, placement, frozen, goals |
| Coverage | 90% of lines and branches | 99.8% of lines (471 of 472), 98.5% of branches (262 of 266) | sign-off, coverage |
| Mutants | 85% and 70% caught | 100% (30 of 30) and 100% (20 of 20) | sign-off, mutants |
| Planted faults | each caught | 5 of 5 of the change (`smap_clip`); 22 of 22 of 1.1 (`smap`, same run) | sign-off, faults |
| DRC, LVS, routing | clean | 0 DRC violations on sign-off's draw of 82 of 408 windows; LVS 7 of 7 and routing 6 of 6 over the whole die; SRAMs as black boxes; the kit has no antenna rules | sign-off, drc, lvs, routing |
| Slew, capacitance, fanout | within Liberty and SDC limits | 13 of 13 items; worst slew at SS 296.5 ps of 320 at `clip_cell_45/B` (open items) | sign-off, electrical |
| Hand-off views | LEF, Liberty SS and FF, SDC per mode, checked | the ECO layout's, committed in `views/` and equal to the rebuilt ones (5 of 5); 69 of 69 view checks | sign-off, rebuilt; own checks, views |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block's specification: data flow, cycle budget, widths, memories, clocking, floorplan, power grid |
| `doc/interface.rst` | Ports, registers, timing at the ports, arithmetic and resets, enough to verify from |
| `doc/design_review.rst` | Review findings R1 to R15 and, for version 1.2, E1 to E5, their fixes and the test or run that covers each |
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
| `make views` | Copies the LEF, both Liberty files and both SDC files of the hand-off into `views/`, which is committed |
| `make signoff` | Everything above but `views`, then `signoff run signoff/smap.toml $(SIGNOFF_FLAGS)` and the project's own checks; fails unless both exit with 0. `--release` and `--record` go in separate runs |
| `make ci` | The test command (below) |

Version 1.2, and 1.1 with it, is rebuilt and signed off from a clean checkout of its commit with

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"

in about three and a half hours on 15 cores: the 1.1 stages to the hand-off views, the ECO (46 minutes in the
release run), then both sign-offs and the own checks (3 h 39 min in the release run of `runs/15_release_1_2.rst`).
Version 1.0 is rebuilt in the same way from a checkout of cfb377b, in about five hours (`runs/10_release.rst`).
`build/` holds every result. Stages are redone when the content of their inputs changes. `THREADS` (default 8)
pins the thread count, since runs repeat exactly at a fixed count.

## Testing

The test command, which `.ci/run` runs, is

    make ci

It runs the model's self-test, checks that the generated CSD table and test vectors match their generators, the
four-state X check and the reset synchronizer check of the RTL, the flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and ends with
the floorplan check), `signoff run signoff/smap.toml --only lock,design,bench,mutants,coverage,placement,goals
-D stage=global_place` on the legalized global placement, so that the goals judge both the bench's latency and the
die area, and `signoff run --early` on the same database. It closes with a line `N passed, M failed`. The faults
check (27 planted faults) is left to the whole sign-off run.

The project's own checks, for what `signoff` does not measure, are in `checks/` and run by `checks/run_all.sh`:
the X check after reset, the reset synchronizer check, the scan flush through all 16 chains, per-stage setup slack
of the tone pipeline, the SLVT share, the clock insertion delay at the registers (`checks/clock_latency.tcl`: at
SS on the release layout with its SPEF, spread at most 100 ps and largest delay at most 340 ps; the SRAM clock pins
are reported, not judged), the floorplan check (utilization, outline, keep-outs, pin sides, macro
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
| `checks/clock_latency.tcl` | the 1.0 release layout `7_eco` with its SPEF; the same without the SPEF; estimated parasitics | `FAIL clock_latency` with the registers at 299.2 to 400.5 ps (spread 101.3 ps, largest 400.5 ps); a FAIL that it cannot read the SPEF; a FAIL that estimates give no verdict |
| `checks/vt_mix.tcl` with `VT_FAULT=1` | LVT cells swapped to SLVT in memory | `SLVT is 100.0 % of the logic cells` |
| `checks/floorplan.tcl` | a copy with one STBC macro moved 5 um and `tout_valid` on the west edge | channel, halo and pin-side items fail |
| flow stops (`make ci-flow`) | an unmatched constraint, floating scan inputs, an unbounded crossing, an off-grid macro, a disconnected supply pin | each stopped the run with an error |
| the bench | one bit flipped in an expected-output vector | `packet 0 output tone 100 mismatch`, `BENCH FAIL` |
| bench runs `apply_race`, `steer_lock`, `steer_reset`, `core_reset` | the RTL of bf3fd2c (no load protection, first-word marker, synchronous reset assertion or drop after a core reset), in a scratch copy | `sld_ready high while the load set is complete or there is none`, `packet 1 output tone 0 mismatch`, `tin_ready fell at edge 1 of the core reset, before the ready reset`, `packet 2 output tone 0 mismatch` |
| sign-off's faults check | 22 patches in `tests/faults/`, one per serious design review row (R7 twice) and per later bench case | each caught by a bench run or `checks/reset_sync.sh`, 22 of 22 in the 1.2 release run; the 5 faults of the change in `signoff/smap_clip.toml` (E1, E4, E5 and two gaps), 5 of 5 |
| `flow/scripts/eco_check.tcl` | the first `7_eco` of the clean run, whose routing sign-off failed | the same five M2 corner spacing markers that sign-off's routing check gave, `5 on routed nets, 10 nets to route again` |
| `flow/scripts/eco_finish.tcl` | a trial ECO layout with 37 nets left without wires | `the ECO layout has unrouted nets` |
| the model's self-test | rounding, rotation direction and Alamouti sign broken in a copy | 2 to 7 tests fail |
| `flow/scripts/clip_net_diff.py` | a copy of 1.1's `7_eco.def` with one coordinate of a net that the ECO did not route shifted by 72 nm | `unexplained 1`, `1 nets changed that the ECO did not route`, exit 1 |

## Open items

- The release verdicts come from one clean run of a fresh clone (db55272, `lock` not applicable where it lay) and
  the same build signed off again beside the locked limits at f4fe23b with no stage redone. No single clean `make
  signoff` of a fresh clone beside the locked limits has passed yet: the one started as confirmation was killed in
  its route stage (the kernel's out-of-memory kill, exit 137, at 20 GB while two sign-offs ran beside it).
- The clip-status ECO aims each new cell at the mean of the existing pins on its nets, so the next-state gate of
  each `CLIPPED` bit sits by 1.1's sticky logic and the AND gate after it about 108 um away. An OAI22x1 drives that
  wire: sign-off's worst slew at SS is there (`clip_cell_45/B`, 296.5 ps against 320), and the clear term's crossing
  from `transfer_clear_sticky_reg` takes 459.6 ps of its 1,000 ps bound, which is the shift-mode setup figure of
  +540.4 ps (1.1: +662.6 ps on another crossing). Both pass. A placement of such chains by their flop, or a stronger
  drive, changes the ECO layout and is left to a later version (`runs/15_release_1_2.rst`, "Worst paths").
- The ECO took 2,753 s in the release run against 1,245 s in the first ECO run, with the same nets routed and the
  same result; every session took about twice as long. The cause was not traced. Both are within the hour.
- Bench weaknesses of the clip bits: random traffic clips all chains almost always, so chain-by-chain checks rest on
  the directed cases; reads between a clear's arm and apply done are not checked for `CLIPPED`; and the cases
  around a clear are tied to the 5.0 ns `cfg_clk` (`READ_BEFORE_ARM` = 23 core edges). A probe with other periods
  passed from 4.988 to 5.012 ns and failed `test=errors` at 4.0, 4.75, 5.25 and 6.0 ns on the read before the
  clear, whose planned expectation no longer holds there (`runs/15_release_1_2.rst`).
- Hold at FF is +7.7 ps on the ECO layout, at a scan link of the change (`armed_ru_map[597]_reg` to
  `clipped_sticky[0]_reg/SI`), which the ECO repaired to its 9 ps margin in its own view. It meets the +5 ps target.

Nothing is pending: `tb/pending` is empty and both configurations passed `--release`. What follows are the frozen
RTL's terms and the weaknesses that no check fails on.

The RTL is frozen (`LANES` = 5, latency 10 cycles, outline above). Later RTL changes need a reason from a report, a
review or a failing test. The changes after freeze, with their reasons, are the load protection, first-word marker,
synchronous reset assertion and drop of a cut packet after a core reset from a second review of the plan
(`doc/design_review.rst`, C1 to C5), and the spare register of the steering skid buffer, which the bench's full-buffer
case found too slow (F5). The spare register raised the starting utilization at the frozen outline from 54.02% to
54.34% in 1.0; in 1.1, with the index products below mapped as arrays, it is 54.22%.

Synthesis no longer maps the remaining `$mul` cells to Booth multipliers (`synth -booth`). Those are the four small
products of the cyclic shift index in `u_pipe.u_csd`; the tone pipeline's multipliers are written out in the RTL and
did not change. With Booth multipliers (1.0), sign-off's comparison of the netlist with the RTL noted `not a full
proof: 6 of 21467 compare points rest on 20000 random cycles (u_pipe.u_csd.index[14], u_pipe.u_csd.index[15],
u_pipe.u_csd.index[23] and 3 more)`: the prover gave up at its conflict limit (ABC's 3,000 conflicts) on each of
those index bits, where a Booth product in the netlist meets an array product in the RTL. Multipliers of different
structure are a known hard case for SAT-based equivalence. Without `-booth` both sides hold the same array
structure, and the 1.1 release run's `equiv` and `rtl` checks carry no such note. The synthesized cell count fell
from 49,750 to 49,179.

Weaknesses known to us:

- The SRAMs have only a typical Liberty view and no layout, so timing through them, their power and the drop are
  estimates, and DRC and LVS take them as black boxes.
- Setup at SS is +2.6 ps (the multiply stage of `lane[1]`, +2.5 ps in 1.1). Hold at FF is +7.7 ps (1.1: +9.0 ps, at
  an SRAM write-data pin); the ECO rounds repair hold to 9 ps in their own view, so that sign-off keeps at least +5 ps
  at FF as an allowance for a chip-level flat run, which reads hold inside a block a few ps worse than the block
  alone. doc/integration.rst says so.
- The clock slew at TT is 58.5 ps against a limit of 60 ps, at one clock gate of `u_pipe.lane[4].u_lane` (14
  registers) whose routed net reads 8 to 9 ps above its estimate at the tree stage (49.8 ps worst there). No step
  resizes a gate from the routed slew.
- 388 leaf balancing buffers remain: leaves whose registers arrive 20 ps or more ahead of the late tenth are still
  delayed, since without the balancing (trial x4, `runs/12_clock_gates.rst`) 450 more hold buffers took their place.
- The SRAM clock pins arrive ahead of the registers on purpose (hold margin at their inputs), so the insertion delay
  window over registers and SRAM pins together (205.7 to 317.8 ps at SS) is wider than the registers' own.
  `checks/clock_latency.tcl` reports that window and judges only the registers.
- The route and final stages read their SPEF once for both corners, which times hold at FF a little worse than
  sign-off (+3.0 ps against +4.1 ps on the first release run's `6_final`). The ECO round reads it once per corner
  and agrees with sign-off.
- The DRC check runs the deck on a draw of 82 of the die's 408 windows. Three further draws (seeds 2 to 4) passed
  on the 1.1 release layout (`runs/13_release_1_1.rst`), as on 1.0's, and two (seeds 2 and 3) on the 1.2 ECO layout
  (`runs/15_release_1_2.rst`); no run covered every window, the union of the draws was not counted, and whether the
  draws hold every window with a new cell of the ECO was not checked.
- The ECO round is one round of repair. Its detailed route passes stop at five; the 1.1 release run needed three.
- Two gates of the R10 fault, those of the active RU map and shifts, are caught only through the rest of its patch.
- The bench simulates only the RTL's default `LANES`; the pipeline was unit-tested at 3 to 6 lanes, the whole block
  only at 5. The phase sweep between `clk` and `cfg_clk` runs in zero-delay RTL, so it tests edge counts and event
  order, not metastability.
- The carry-save tree code of `smap_lane` and `smap_adder` is written out twice, and `flow/scripts/final.tcl` and
  `flow/scripts/eco_finish.tcl` repeat their output steps.
- The locked limits give `cells = 100000` where the specification plans about 50,000; the size check is therefore
  looser than the specification.
