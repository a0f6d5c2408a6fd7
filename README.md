# Wellspring-SMAP

Wellspring-SMAP is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband. It takes four
space-time-stream tones per transfer, optionally Alamouti-encodes them (STBC), multiplies each tone by the 4x4
steering matrix of its 16-tone group, rotates each transmit chain by its cyclic shift (CSD), hands four
transmit-chain tones to the IFFTs, and reports per chain a tone sent clipped (`STATUS` bits `CLIPPED0` to
`CLIPPED3`). It is one hard block, `smap`, in ASAP7 at 1.0 GHz: 49,361 synthesized cells (`LANES` = 5), two
`fakeram7_2048x39` macros for the STBC buffer and four `fakeram_256x128` for the steering store, a die of 166.752 x
233.453 um, and a latency of 10 cycles in every mode. Each macro is clocked through a gate of its own, enabled only
in the cycles that access it, and the steering store reads its macros once per 16-tone group
(`doc/specification.rst`, "Version 1.3: SRAM access power").

![Layout of smap](doc/layout.png)

The 1.4 layout (`make picture`, `flow/scripts/picture.py`, on `7_eco`): STBC macros in the west column, steering
macros along the north edge, the tone pipeline in the centre and south.

## Versions

**Version 1.4** is signed off at commit 1b8e5d3:

    SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels

with `--release`, the locked limits compared, nothing pending and the own checks 11 of 11, in one clean `make
signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"` of a fresh clone beside the locked limits with an empty `build/`
(4,989 s, `runs/17_release_1_4.rst`). It mends two defects of 1.3: a core reset no longer ends an apply
handshake, so an apply queued behind one that the reset cuts is armed, and a strobe that comes while the previous
tone's slot cannot end by the next edge is ignored and sets `LATE_SYMBOL` instead of releasing its tone late. The Interface document
gives both rules; `doc/integration.rst` says what changes for the chip.

**Version 1.3** is signed off at commit 6090d06 (`runs/16_layout_1_3.rst`), **1.2** at f4fe23b
(`runs/15_release_1_2.rst`; 1.1's layout with the clip status as an ECO), **1.1** at 8f25342
(`runs/13_release_1_1.rst`) and **1.0** at cfb377b (`runs/10_release.rst`). Each is rebuilt and signed off from a
clean checkout of its commit, beside the locked limits, with that commit's own `make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"` (1.3: 1.5 hours; 1.2, which builds 1.1 and its ECO: about 3.5; 1.1:
2.5; 1.0: 5).

## Version 1.4 against 1.3

From the release runs of 1.3 (`runs/16_layout_1_3.rst`) and 1.4 (`runs/17_release_1_4.rst`). Power is `signoff`'s,
at SS over the workload's traffic window (8,216 ns of direct-mode traffic).

| Figure | 1.3 | 1.4 | Target |
|---|---|---|---|
| Power, total; macros' Liberty part | 53.88 mW; 0.945 mW | 53.79 mW; 0.946 mW (steering 0.172 mW each, STBC 0.129 mW each) | at most 56 mW; at most 2 mW |
| Logic and clock tree; of which clock tree; leakage | 18.94; 2.55; 1.54 mW | 18.84; 2.64; 1.51 mW | reported |
| Setup at SS, func / shift | +15.6 / +588.1 ps | +7.1 / +691.1 ps | at least 0 |
| Hold at FF (all endpoints); at the SRAM inputs | +8.5 ps; +8.5 ps | +9.3 ps, at a scan link; +9.5 ps (20 hold buffers there) | at least +5 ps |
| SRAM clock pins against the registers, SS | the latest 6.5 ps behind the earliest register | 195.7 to 213.3 against 210.7 ps (2.7 ps behind) | reported |
| Stage slacks multiply / add / rotate / round | 15.6 / 16.2 / 68.5 / 51.2 ps | 7.1 / 17.6 / 52.7 / 111.0 ps | 0 to 150 ps |
| `clk` insertion at the registers, SS | 211.0 to 283.8 ps | 210.7 to 283.6 ps (spread 73.0) | spread 100, largest 340 ps |
| Clock slew at TT; IR drop VDD / VSS | 46.1 ps; 1.68% / 1.68% | 48.2 ps; 1.71% / 1.68% | 60 ps; 3% |
| Hold buffers | 2,662 | 2,222 | at most 3,000 |
| Cells synthesized, placed; cell area; SLVT | 49,238, 52,861; 7,667.7 um2; 3.8% | 49,361, 51,812; 7,508.4 um2; 4.4% | about 50,000; SLVT at most 32% |
| Wire length | 381,022 um | 379,758 um | |

## Targets and results

Every figure comes from the 1.4 release run (`runs/17_release_1_4.rst`; the main build gave the same figures and
layout): "sign-off" is `signoff run signoff/smap.toml -j 12 --release` on `7_eco`, and "own checks" is
`checks/run_all.sh build/smap`. No row misses.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | func +7.1 ps (multiply stage of `lane[0]`), shift +691.1 ps (the bounded crossing into `late_symbol_sticky_reg`) | sign-off, slack |
| Setup at TT and FF | >= 0 | func TT +153.2, FF +200.1 ps; shift TT +784.4, FF +837.0 ps | sign-off, slack |
| Hold at SS, TT and FF | >= 0, at FF at least +5 ps | SS +20.6, TT +14.8, FF +9.3 ps in both modes | sign-off, slack |
| Configuration clock, uncertainty, modes | 200 MHz asynchronous; 30 / 8 ps; func and shift at 100 MHz | as required, every crossing bounded by 1.0 ns, both modes at SS, TT and FF | sign-off, sdc, constrained, exceptions, crossings |
| Port budgets | tin 450, tout 650, sld 550, reg 2000 ps | as required; port registers within 22.4 ps of their mean at SS (`clk`, bound 50) | sign-off, sdc, clocks |
| Full scan | 16 chains, no clock mixing | 16 chains (11 on `clk`, 5 on `cfg_clk`), longest 452 flops, all flushed | own checks, scan flush |
| SLVT share | at most 32% | 4.4% of the logic cells | own checks, vt_mix |
| Starting utilization | 54% | 54.28% at floorplan | own checks, floorplan |
| Clock slew | at most 60 ps at TT | 48.2 ps (6,888 register clock pins) | sign-off, clocks |
| Clock tree | `clk` spread at most 100, largest at most 340 ps at SS; hold buffers at most 3,000 | 210.7 to 283.6 ps (spread 73.0); 2,222 hold buffers | own checks, clock latency; `flow/scripts/hold_buffers.tcl` |
| Static IR drop | at most 3% per rail | VDD 1.71% (10.8 mV), VSS 1.68% (10.6 mV), estimate | sign-off, ir |
| Power | at most 56 mW; macros' Liberty part at most 2 mW | 53.79 mW; 0.95 mW (table above), estimate | sign-off, power |
| Per-stage setup slack | 0 to 150 ps | multiply 7.1, add 17.6, rotate 52.7, round 111.0 ps | own checks, stage slack |
| Latency, throughput | 10 cycles in every mode; at least 151 Mtones/s | 10 to 10; 249.2 Mtones/s | sign-off, bench, goals |
| Function | the interface, bit for bit with the model | bench 16 of 16, gate-level 24 of 24 on both netlists, tag bench 7 of 7, edge bench 2 of 2, SRAM access count over 12 runs | sign-off, bench, gatesim, extra benches; own checks |
| Size, outline | about 50,000 cells (the size check allows 75,000); die at most 38,929 um2 | 49,361 synthesized (45,278 counted by the size check, buffers and ties aside); 38,929 um2 | sign-off, size, goals |
| Coverage, mutants, faults | 90% lines and branches; 85% and 70% caught; each fault caught | 99.4% and 98.2% by the locked bench; 100% (30 of 30) and 100% (20 of 20); 35 of 35 | sign-off, coverage, mutants, faults |
| DRC, LVS, routing | clean | 0 DRC violations on a draw of 82 of 408 windows; LVS 7 of 7 and routing 6 of 6 over the die; SRAMs as black boxes | sign-off, drc, lvs, routing |
| Slew, capacitance | within Liberty and SDC limits | 13 of 13; worst slew 297 ps of 320 at FF (`_84557_/B`) | sign-off, electrical |
| Hand-off views | LEF, Liberty SS and FF, SDC per mode | committed in `views/`, equal to the rebuilt ones (5 of 5); 69 of 69 view checks | sign-off, rebuilt; own checks, views |

## Building

The repository builds from its own checkout with the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and the
`signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` at run time and nothing of it is copied here.

| Command | What it does |
|---|---|
| `make place`, `make cts route final` | Synthesis to detailed placement; clock tree (SRAM gates one level above the register gates), routing, fill, `6_final` with DEF, netlist and GDS |
| `make eco` | The scripted ECO round on `6_final`: repair on the routed database, a detailed route of the changed nets only with every other net held, a check of each pass; the release layout `7_eco` |
| `make handoff`, `make views` | LEF, Liberty at SS and FF (one session a corner), SPEF, SDC per mode, netlist and GDS of `7_eco` in `build/smap/handoff/`; `views` copies LEF, Liberty and SDC into `views/` (committed) |
| `make signoff` | Everything above but `views`, then `signoff run signoff/smap.toml $(SIGNOFF_FLAGS)` and the own checks; fails unless both exit with 0. `--release` and `--record` go in separate runs |

`build/` holds every result; stages are redone when the content of their inputs changes. `THREADS` (default 8)
pins the thread count, since runs repeat exactly at a fixed count.

## Testing

The test command, which `.ci/run` runs, is `make ci`. It runs the model's self-test, the generators' check of the CSD
table and vectors, the X and reset synchronizer checks, the SRAM access count, the tag bench, the edge bench, the
flow through global placement with its stops and the floorplan check, `signoff run signoff/smap.toml --only
lock,design,bench,mutants,coverage,placement,goals -D stage=global_place` and `signoff run --early` on that database,
and ends with `N passed, M failed`. The 35 planted faults (`tests/faults/`) are left to the whole sign-off. On the
commit that declares 1.4, `.ci/run` in a fresh clone with an empty HOME gave `11 passed, 0 failed` in 817 s.

The own checks, for what `signoff` does not measure, are run by `checks/run_all.sh`: X after reset, the reset
synchronizer, the scan flush through all 16 chains, per-stage setup slack, the SLVT share, the clock insertion at the
registers with the SRAM pins' lead, the floorplan, the hand-off views, the SRAM access count, the tag bench and the
edge bench (an apply queued across a core reset, strobes inside a tone's slot).
`doc/checks.rst` gives each check's bad input and what it printed when seen failing.

## Documents

`doc/specification.rst` (the block, with the 1.3 SRAM access power plan), `doc/interface.rst` (ports, registers and
resets, enough to verify from), `doc/design_review.rst` (review rows with their tests and runs),
`doc/integration.rst` (views, clocks, power, changes by version), `doc/checks.rst` (own checks seen failing), and
`runs/` (the run table and a record of each deciding run).

## Open items

Nothing is pending: `tb/pending` is empty. Weaknesses known to us (details in `runs/17_release_1_4.rst` and
`runs/16_layout_1_3.rst`):

- The SRAMs have only a typical Liberty view and no layout: timing through them, their power and the drop are
  estimates, and DRC and LVS take them as black boxes. DRC runs on a draw of 82 of 408 windows.
- Sign-off's 60 ps clock slew at TT counts the 6,888 register clock pins, not the clock gates' own. On 1.3's `7_eco`
  at TT (our own extraction) 316 of the 600 gates' pins were over 60 ps: register gates up to 80.1 ps, and the SRAM
  gates 62 to 98 ps on the tree net above the leaves. Liberty's 320 ps holds there. Not measured on 1.4.
- The SRAM clock pins do not lead every register (the latest is 2.7 ps behind the earliest). Hold at their inputs
  (+9.5 ps at FF) rests on the hold repair with its 8 ps SRAM margin, not on the lead.
- Power was not compared at placement as planned, since sign-off's power needs routed nets and a vectorless report
  does not see a gated clock. Of each steering macro's 41.98 uW clock power, 0.4 uW over the 127 counted accesses
  was not traced.
- On 1.3, 20 buffers drove nothing: global placement's timing repair put them on the first scan links, and the
  chain stitching by location left them without a load. 1.4 changed only the two mends, so the stitch step still
  leaves such buffers; they were not counted on 1.4.
- Tag bench: the P4 arm-edge hazard was reached at 1 of 9 points of the phase sweep, and `STATUS` bits 2 and 4 to 8
  only are checked. Without the adopt's forced read, or with the set bit left out of the compare, the outputs stay
  right (each covers the other); the access count catches the first alone, and checks the cycles around a core
  reset and STBC traffic by counts only.
- Edge bench: output data is not compared (the steering memories are not loaded), and with one-tone symbols the
  STBC rule for output symbol `2m+1` falls on the same edge as the slot rule, so it is not tested on its own.
- The route and final stages read hold with both corners in one session, which reads FF hold worse than sign-off;
  the ECO round times each corner apart and agrees with sign-off.
- The bench simulates only `LANES` = 5; the `clk` to `cfg_clk` phase sweep runs in zero-delay RTL. The carry-save
  code of `smap_lane` and `smap_adder` is written out twice.
