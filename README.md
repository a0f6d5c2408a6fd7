# Wellspring-SMAP

Wellspring-SMAP is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband. It takes four
space-time-stream tones per transfer, optionally Alamouti-encodes them (STBC), multiplies each tone by the 4x4
steering matrix of its 16-tone group, rotates each transmit chain by its cyclic shift (CSD), hands four
transmit-chain tones to the IFFTs, and reports per chain a tone sent clipped (`STATUS` bits `CLIPPED0` to
`CLIPPED3`). It is one hard block, `smap`, in ASAP7 at 1.0 GHz: 49,238 synthesized cells (`LANES` = 5), two
`fakeram7_2048x39` macros for the STBC buffer and four `fakeram_256x128` for the steering store, a die of 166.752 x
233.453 um, and a latency of 10 cycles in every mode. From version 1.3 each macro is clocked through a gate of its
own, enabled only in the cycles that access it, and the steering store reads its macros once per 16-tone group
instead of once per tone (`doc/specification.rst`, "Version 1.3: SRAM access power").

![Layout of smap](doc/layout.png)

The 1.3 layout (`make picture`, `flow/scripts/picture.py`, on `7_eco`): STBC macros in the west column, steering
macros along the north edge, the tone pipeline in the centre and south.

## Versions

**Version 1.3** is signed off at commit 6090d06:

    SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels

with `--release`, the locked limits compared, nothing pending and the own checks 10 of 10, in one clean `make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"` of a fresh clone beside the locked limits with an empty `build/` (5,382 s,
`runs/16_layout_1_3.rst`). A separate `--record` run on that build left `runs/signoff.csv` as committed.

**Version 1.2** is signed off at commit f4fe23b (`runs/15_release_1_2.rst`; 1.1's layout with the clip status as an
ECO), **1.1** at 8f25342 (`runs/13_release_1_1.rst`) and **1.0** at cfb377b (`runs/10_release.rst`). Each is rebuilt
and signed off from a clean checkout of its commit, beside the locked limits, with that commit's own `make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"` (1.2, which builds 1.1 and its ECO: about 3.5 hours; 1.1: 2.5; 1.0: 5).

## Version 1.3 against 1.2

From the release runs of 1.2 (`runs/15_release_1_2.rst`, the clip-status ECO on 1.1's layout) and 1.3
(`runs/16_layout_1_3.rst`). Power is `signoff`'s, at SS over the workload's traffic window (8,216 ns of direct-mode
traffic); "expected" is the specification's derivation, made before the RTL change.

| Figure | 1.2 | 1.3 | 1.3 expected | Target |
|---|---|---|---|---|
| Power, total | 70.83 mW | 53.88 mW | about 54.7 mW | at most 56 mW |
| Allowance of the six macros | 34.00 mW | 34.00 mW | 34.00 mW | fixed |
| Macros' Liberty part | 17.07 mW | 0.95 mW (steering 0.172 mW each, STBC 0.129 mW each, their leakage) | about 1.1 mW | at most 2 mW |
| Logic and clock tree | 19.76 mW | 18.94 mW | about 19.6 mW | reported |
| of which clock tree | 3.04 mW | 2.55 mW | | |
| Leakage, macros included | 1.51 mW | 1.54 mW | | |
| Setup at SS, func / shift | +2.6 / +540.4 ps | +15.6 / +588.1 ps | | at least 0 |
| Hold at FF (all endpoints) | +7.7 ps | +8.5 ps, at an SRAM write-data pin | | at least +5 ps |
| Hold at the SRAM inputs at FF | +9.0 ps | +8.5 ps (STBC +9.2, steering +8.5 to +12.2; 33 hold buffers there, 1.1: 57) | | at least +5 ps |
| SRAM clock pins against the earliest register, SS | 205.7 against 224.8 ps (19.1 ps ahead) | 200.9 to 217.4 against 211.0 ps (the latest 6.5 ps behind; 15.7 ps ahead of the first percentile) | | reported |
| Stage slacks multiply / add / rotate / round | 2.6 / 14.9 / 77.9 / 60.3 ps | 15.6 / 16.2 / 68.5 / 51.2 ps | | 0 to 150 ps |
| `clk` insertion at the registers, SS | 224.9 to 317.9 ps | 211.0 to 283.8 ps (spread 72.8) | | spread 100, largest 340 ps |
| Clock slew at TT | 58.5 ps | 46.1 ps | | at most 60 ps |
| IR drop VDD / VSS | 2.26% / 2.51% | 1.68% / 1.68% | | at most 3% |
| Hold buffers | 2,692 | 2,662 | | at most 3,000 |
| Cells synthesized, placed | 49,160 | 49,238, 52,861 placed | | about 50,000 |
| Cell area, SLVT share | 7,589.9 um2, 3.9% | 7,667.7 um2, 3.8% | | SLVT at most 32% |
| Wire length | 395,840 um | 381,022 um | | |

## Targets and results

Every figure comes from the 1.3 release run (`runs/16_layout_1_3.rst`; the first clean run gave the same figures and
layout): "sign-off" is `signoff run signoff/smap.toml -j 12 --release` on `7_eco`, and "own checks" is
`checks/run_all.sh build/smap`. No row misses.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | func +15.6 ps (multiply stage of `lane[1]`), shift +588.1 ps (the bounded crossing into `clipped_sticky[3]_reg`) | sign-off, slack |
| Setup at TT and FF | >= 0 | func TT +149.0, FF +194.7 ps; shift TT +715.0, FF +786.0 ps | sign-off, slack |
| Hold at SS, TT and FF | >= 0, at FF at least +5 ps | SS +20.3, TT +16.3, FF +8.5 ps in both modes | sign-off, slack |
| Configuration clock, uncertainty, modes | 200 MHz asynchronous; 30 / 8 ps; func and shift at 100 MHz | as required, every crossing bounded by 1.0 ns, both modes at SS, TT and FF | sign-off, sdc, constrained, exceptions, crossings |
| Port budgets | tin 450, tout 650, sld 550, reg 2000 ps | as required; port registers within 29.8 ps of their mean at SS (`clk`, bound 50) | sign-off, sdc, clocks |
| Full scan | 16 chains, no clock mixing | 16 chains (11 on `clk`, 5 on `cfg_clk`), longest 452 flops, all flushed | own checks, scan flush |
| SLVT share | at most 32% | 3.8% of the logic cells | own checks, vt_mix |
| Starting utilization | 54% | 54.28% at floorplan | own checks, floorplan |
| Clock slew | at most 60 ps at TT | 46.1 ps (6,888 register clock pins) | sign-off, clocks |
| Clock tree | `clk` spread at most 100, largest at most 340 ps at SS; hold buffers at most 3,000 | 211.0 to 283.8 ps (spread 72.8); 2,662 hold buffers | own checks, clock latency; `flow/scripts/hold_buffers.tcl` |
| Static IR drop | at most 3% per rail | VDD 1.68% (10.6 mV), VSS 1.68% (10.6 mV), estimate | sign-off, ir |
| Power | at most 56 mW; macros' Liberty part at most 2 mW | 53.88 mW; 0.95 mW (table above), estimate | sign-off, power |
| Per-stage setup slack | 0 to 150 ps | multiply 15.6, add 16.2, rotate 68.5, round 51.2 ps | own checks, stage slack |
| Latency, throughput | 10 cycles in every mode; at least 151 Mtones/s | 10 to 10; 249.2 Mtones/s | sign-off, bench, goals |
| Function | the interface, bit for bit with the model | bench 16 of 16, gate-level 24 of 24 on both netlists, tag bench 7 of 7, SRAM access count over 12 runs | sign-off, bench, gatesim, extra bench; own checks |
| Size, outline | about 50,000 cells; die at most 38,929 um2 | 49,238 synthesized; 38,929 um2 | sign-off, size, goals |
| Coverage, mutants, faults | 90% lines and branches; 85% and 70% caught; each fault caught | 99.4% and 98.2%; 100% (30 of 30) and 100% (20 of 20); 33 of 33 | sign-off, coverage, mutants, faults |
| DRC, LVS, routing | clean | 0 DRC violations on a draw of 82 of 408 windows; LVS 7 of 7 and routing 6 of 6 over the die; SRAMs as black boxes | sign-off, drc, lvs, routing |
| Slew, capacitance | within Liberty and SDC limits | 13 of 13; worst slew 310 ps of 320 at FF (`_49310_/A1`) | sign-off, electrical |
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
table and vectors, the X and reset synchronizer checks, the SRAM access count, the tag bench, the flow through global
placement with its stops and the floorplan check, `signoff run signoff/smap.toml --only
lock,design,bench,mutants,coverage,placement,goals -D stage=global_place` and `signoff run --early` on that database,
and ends with `N passed, M failed`. The 33 planted faults (`tests/faults/`) are left to the whole sign-off. On the
commit that declares 1.3, `.ci/run` in a fresh clone with an empty HOME gave `10 passed, 0 failed` in 763 s.

The own checks, for what `signoff` does not measure, are run by `checks/run_all.sh`: X after reset, the reset
synchronizer, the scan flush through all 16 chains, per-stage setup slack, the SLVT share, the clock insertion at the
registers with the SRAM pins' lead, the floorplan, the hand-off views, the SRAM access count and the tag bench.
`doc/checks.rst` gives each check's bad input and what it printed when seen failing.

## Documents

`doc/specification.rst` (the block and the 1.3 SRAM access power plan), `doc/interface.rst` (ports, registers and
resets, enough to verify from), `doc/design_review.rst` (review rows with their tests and runs),
`doc/integration.rst` (views, clocks, power, changes by version), `doc/checks.rst` (own checks seen failing), and
`runs/` (the run table and a record of each deciding run).

## Open items

Nothing is pending: `tb/pending` is empty. Weaknesses known to us (details in `runs/16_layout_1_3.rst`):

- The SRAMs have only a typical Liberty view and no layout: timing through them, their power and the drop are
  estimates, and DRC and LVS take them as black boxes. DRC runs on a draw of 82 of 408 windows.
- Sign-off's 60 ps clock slew at TT counts the 6,888 register clock pins, not the clock gates' own. On `7_eco` at TT
  (our own extraction) 316 of the 600 gates' pins are over 60 ps: register gates up to 80.1 ps, on leaf nets of up to
  20 sinks over 40 um, and the SRAM gates 62 to 98 ps on the tree net above the leaves. Liberty's 320 ps holds there.
- The SRAM clock pins no longer lead every register (the latest is 6.5 ps behind the earliest). Hold at their inputs
  (+8.5 ps at FF) rests on the hold repair with its 8 ps SRAM margin, not on the lead.
- Power was not compared at placement as planned, since sign-off's power needs routed nets and a vectorless report
  does not see a gated clock. Of each steering macro's 41.98 uW clock power, 0.4 uW over the 127 counted accesses
  was not traced.
- 20 buffers drive nothing: global placement's timing repair put them on the first scan links, and the chain
  stitching by location left them without a load. Removing them at the stitch step is for the next layout.
- Tag bench: the P4 arm-edge hazard was reached at 1 of 9 points of the phase sweep, and `STATUS` bits 2 and 4 to 8
  only are checked. Without the adopt's forced read, or with the set bit left out of the compare, the outputs stay
  right (each covers the other); the access count catches the first alone, and checks the cycles around a core
  reset and STBC traffic by counts only.
- The route and final stages read hold with both corners in one session, which reads FF hold worse than sign-off;
  the ECO round times each corner apart and agrees with sign-off.
- The bench simulates only `LANES` = 5; the `clk` to `cfg_clk` phase sweep runs in zero-delay RTL. The carry-save
  code of `smap_lane` and `smap_adder` is written out twice.
