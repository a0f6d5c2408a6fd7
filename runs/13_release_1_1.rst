Release 1.1: clock gates with their registers
=============================================

This record covers the three whole runs of the reworked flow from an empty build: the first, which sign-off failed
on a short in the netlist; the first release run, which missed the hold target at FF; and the second release run,
with the ECO round's hold margin of 9 ps, that every figure of version 1.1 comes from.

First whole run, ``1407812``
----------------------------

A fresh clone of ``1407812``, with ``build/`` an empty link to a new folder under /var/cache, ran ``make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"``. It built every stage to the hand-off views in 7,654 s and passed the tree
stage's figures of trial x9 exactly. Its stage lines::

  global_place: setup WNS 6.0 ps, TNS 0.0 ps, hold WNS -12.5 ps
  stitch: 111 clock gates placed at their registers, 467 clones added
  repair: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS -10.4 ps
  place: setup WNS 11.5 ps, TNS 0.0 ps, hold WNS -10.6 ps
  cts: 388 balancing buffers in front of 287 leaf buffers
  cts: 1 port register moves and 4 clock repeater moves up one tree level in 3 passes, 384 port registers within 18.7 ps of their mean
  cts: setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 10.9 ps
  clock_slew: 6869 clock pins, worst 49.8 ps at tt, 0 over 60 ps
  global_route: setup WNS -32.9 ps, TNS -460.6 ps, hold WNS 4.5 ps
  global_repair: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS 12.0 ps
  route: 0 routing violations, 0 antenna violations
  route: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 4.6 ps
  eco: 10.6 ps setup, 4.4 ps hold; 0 setup and 0 hold endpoints below 0 ps, 0 slew or capacitance misses
  clock_slew: 6869 clock pins, worst 58.3 ps at tt, 0 over 60 ps

Global routing ended with no overflow. The detailed router's iterations left 15,078, 2,447, 1,942, 122, 1, 1 and 0
violations, and the route stage took 4,972 s against 8,392 s for 1.0. The ECO round found nothing to mend.

Its sign-off ended ``SIGNOFF FAIL smap (not signed off): 29 passed; failed: structure, rebuilt``. The rebuilt check
failed because ``views/`` still held the 1.0 views. The structure check found a real fault::

  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

and the own checks agreed (``FAIL scan_flush: 1 of 16 chains do not shift the pattern through``, chain 0 with 5 of 64
bits X or Z). The netlist held both ``assign scan_out[0] = \scan_out[0]6655`` and a buffer ``wire2945`` driving
``scan_out[0]``. Global placement's repair had put that buffer in front of the port, on a net named after the port.
When the stitch stage moved the port to its chain's new last flop, it renamed the old net to
``unstitched_scan_out_0``, and the rename failed without an error, because the scan stage had left a net of that name
on a ``TIELOx1`` that also drives 10 flop inputs and 9 SRAM write-data bits. The netlist writer then wrote the old net
as the port. Sign-off's structure check passed on the 1.0 layout, whose stitch stage ordered the chains by place
alone.

Commit ``cb52119`` tries further names and stops the run if none is free, and removes a buffer left without loads on
the old net. On this run's ``global_place.odb`` the stitch stage then left no net under a port's name, with the same
stitch figures.

The rest of that sign-off, for comparison with the release run below: setup +10.6 ps at SS, hold +7.1 ps at FF,
``cell_area_um2`` 7,569.8, ``power_mw`` 70.81 (clock tree 3.04), clock slew 58.3 ps at TT, port registers within
26.0 ps of their mean at SS, and ``checks/clock_latency.tcl`` on its ``7_eco``::

  PASS clock_latency: clk registers from 225.7 ps, spread 86.0 ps (target 100 ps), largest arrival 311.7 ps (target 340 ps) on 7_eco

First release run, ``cb52119``
------------------------------

A fresh clone of ``cb52119``, with ``build/`` an empty link to a new folder under /var/cache, ran ``make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"``. No stage was taken from another build and no commit was pulled while
the stages ran; the first run's sign-off and ``--record`` runs, the CI run below and trial x11 shared the machine. The stages took 8,170 s from synthesis to the
hand-off views, the route stage 5,253 s. The stitch fix removed the unloaded buffers in front of the scan outputs
(seven fewer cells after detailed placement), so the layout differs from the first run's from the stitch stage on,
though the stage lines up to the clock tree print the same figures::

  global_place: setup WNS 6.0 ps, TNS 0.0 ps, hold WNS -12.5 ps
  stitch: 111 clock gates placed at their registers, 467 clones added
  repair: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS -10.4 ps
  place: setup WNS 11.5 ps, TNS 0.0 ps, hold WNS -10.6 ps
  cts: 388 balancing buffers in front of 287 leaf buffers
  cts: 1 port register moves and 4 clock repeater moves up one tree level in 3 passes, 384 port registers within 18.7 ps of their mean
  cts: setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 10.9 ps
  clock_slew: 6869 clock pins, worst 49.8 ps at tt, 0 over 60 ps
  global_route: setup WNS -31.6 ps, TNS -575.7 ps, hold WNS -4.6 ps
  global_repair: setup WNS 8.6 ps, TNS 0.0 ps, hold WNS 12.0 ps
  route: 0 routing violations, 0 antenna violations
  route: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 3.0 ps
  clock_slew: 6869 clock pins, worst 58.5 ps at tt, 0 over 60 ps
  eco_before: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 2.8 ps
  eco: 2.4 ps setup, 2.8 ps hold; 0 setup and 0 hold endpoints below 0 ps, 0 slew or capacitance misses

Global routing ended with no overflow. The detailed router's iterations left 15,388, 2,709, 2,064, 91, 6 and 0
violations. The ECO round found nothing to mend: no setup or hold endpoint below 0 ps and no slew or capacitance
miss, so the ``scan_mode`` and ``scan_en`` trees left the stages before routing without a miss.

Counts on ``7_eco`` (``flow/scripts/hold_buffers.tcl``, ``flow/scripts/area_by_kind.tcl``)::

  hold_buffers: 2644 total, 57 to SRAM inputs, 423 to scan inputs, 662 to flop data inputs, 1502 to other logic
  area_by_kind: logic 4653.7, flops 2500.8, gates 166.3, tree 22.1, balancing 39.6, hold 192.7, total 7575.2 um2

against 1.0's 6,728 hold buffers (4,008 at scan inputs) and, by the same kinds on the 1.0 ``7_eco``, 4,683, 2,500.7,
29.1, 211, 72.3 and 490.5 um2 (a count made with an earlier form of the script, which did not land). The clock gates'
clones cost 137 um2 and save 189 um2 of tree buffers, 33 um2 of balancing buffers and 298 um2 of hold buffers.

The layout picture of this run is ``doc/layout_1_1_candidate.png`` (``make picture`` with ``PICTURE`` set).

Its sign-off (``signoff run signoff/smap.toml -j 12 --release`` inside ``make signoff``) ended::

  SIGNOFF FAIL smap (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

``rebuilt`` failed because ``views/`` holds the 1.0 views, and ``record`` because ``runs/signoff.csv`` holds 1.0's
figures: ``cell_area_um2`` 7,575.2 against 7,986.5, ``timed_endpoints`` 30,162 against 29,228 (the clock gates' clones)
and ``wire_length_um`` 393,539 against 370,470. Every other check passed, ``structure`` with 6 of 6, and the own
checks gave ``8 passed, 0 failed``::

  PASS scan_flush: 16 chains, longest 451 flops (build/smap/7_eco.v)
  PASS stage_slack: all 4 stages within 0 to 150 ps
  PASS clock_latency: clk registers from 224.8 ps, spread 93.0 ps (target 100 ps), largest arrival 317.9 ps (target 340 ps) on 7_eco
  PASS vt_mix: SLVT is 3.8 % of the logic cells (2.5 % with taps, fill and decaps), limit 32.0 %
  PASS views: 69 passed, 0 failed on build/smap/handoff

with the registers and SRAM clock pins at 205.6 to 317.9 ps (112.2 ps) and the stages at multiply 2.4, add 14.9,
rotate 76.1 and round 58.5 ps. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +2.4 ps (``u_pipe.lane[1].u_lane.m_q[9]_reg`` to ``real_carry[12]_reg/D``) / +168.4 / +217.0 ps
   * - Setup, shift, SS / TT / FF
     - +662.6 / +762.2 / +817.2 ps
   * - Hold, func and shift, SS / TT / FF
     - +20.0 / +12.6 / +4.1 ps, all at ``u_pipe.lane[4].u_lane.imag_carry[17]_reg/QN`` to ``x_q[0]_reg/SI``
   * - Port registers against their mean, ``clk``, SS
     - 30.6 ps of 50 (func)
   * - Clock slew at TT
     - 58.5 ps of 60 (``u_pipe.lane[4].u_lane.real_carry[30]_reg/CLK``)
   * - Static IR drop
     - VDD 2.26% (14.2 mV), VSS 2.51% (15.8 mV)
   * - Power at SS over the workload window
     - 70.81 mW: SRAMs 51.07 (estimate), clock tree 3.04, leakage 1.51
   * - ``cell_area_um2``, synthesized cells
     - 7,575.2 um2; 49,179 (45,128 without buffers and ties)
   * - Slew, capacitance at SS
     - worst 290.5 ps of 320 (``read_sts[61]_reg/SE``), 8.8 fF of 23.0
   * - DRC, LVS, routing
     - 0 on 82 of 408 windows; 7 of 7; 6 of 6
   * - Coverage, mutants, faults, gate-level runs
     - 99.8% lines, 98.5% branches; 30 of 30 and 20 of 20; 22 of 22; 24 of 24

Against the targets of 1.1, every figure is met but one: hold at FF is +4.1 ps, 0.9 ps short of +5 ps. The ECO round
repairs hold only at endpoints below 0 ps, to 4 ps in its own view; that margin was derived to keep sign-off at or
above 0 ps. The first whole run reached +7.1 ps with the same settings, so what routing leaves above the 12 ps margin
of the tree stage varies by run, and nothing in the flow holds the last 5 ps. Version 1.1 is therefore not declared.

Trial x11: the ECO round with a hold margin of 9 ps
---------------------------------------------------

A copy of the release run's build (``6_final`` and everything before it) ran the ECO round of ``a5c2bae`` by hand
(``make run SCRIPT=flow/scripts/eco.tcl THREADS=8 ECO_HOLD_MARGIN=9``), with ``count_misses`` changed in that copy to
count the hold endpoints below the margin instead of below 0 ps. The margin is the 1.1 target of +5 ps plus the
3.3 ps largest gap between the round's view and sign-off's on 1.0 (``doc/specification.rst``). The round took
2,267 s::

  eco: 2.4 ps setup, 2.8 ps hold; 0 setup and 40 hold endpoints below 0 ps, 0 slew or capacitance misses
  eco: 40 cells added, 40 cells new, swapped or moved, 82 nets to route again
  eco_route: pass 1, 167 nets routed with 0 violations, 43 boxes to check, in 988 s
  eco_check: pass 1, 43 tiles, 325 markers, 12 between a routed and a held net, 6 nets to route again
  eco_route: pass 2, 6 nets routed with 0 violations, 10 boxes to check, in 149 s
  eco_check: pass 2, 10 tiles, 93 markers, 2 between a routed and a held net, 3 nets to route again
  eco_route: pass 3, 3 nets routed with 0 violations, 4 boxes to check, in 115 s
  eco_check: pass 3, 4 tiles, 58 markers, 0 between a routed and a held net, 0 nets to route again
  eco: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS 9.0 ps

(In that copy the count's message still read "below 0 ps"; the 40 and the 1 left after the round are endpoints below
9 ps.) ``signoff run signoff/smap.toml --only slack,electrical -j 8`` on its ``7_eco``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.002467 hold_slack_ns=0.008979

Hold at FF rose from +4.1 to +9.0 ps (now at an SRAM write-data pin, ``u_steer.gen_row[0].u_ram.u_ram/wd_in[55]``),
hold at SS and TT to +23.1 and +15.4 ps, and setup at SS stayed at +2.5 ps, for 40 hold buffers (2,684 in all). The
rest of sign-off (routing, drc, lvs, clocks, power) was not run on x11, and its layout is not a release: commit
``c8958f3`` makes the change in the flow (``ECO_HOLD_MARGIN`` = 9 in ``flow/closure.mk``, an input of the tree stage),
so the next release run builds again from the clock tree on.

Run x12 repeated x11 with the committed scripts: a clone of ``048d9f0`` (flow scripts equal to ``c8958f3``'s) on
another copy of the same ``6_final``, ``make run SCRIPT=flow/scripts/eco.tcl THREADS=8`` with the committed margin.
It printed ``0 setup and 40 hold endpoints below 9 ps`` before the round and ``0 setup and 1 hold endpoints below 9
ps`` after it, took 2,051 s, routed the same 167, 6 and 3 nets, and gave the same sign-off slack
(``setup_slack_ns=0.002467 hold_slack_ns=0.008979``, electrical 13 of 13). The first 200,000 lines of its ``7_eco.def``
equal x11's. The rest of sign-off was not run on either.

Second release run, ``814bf63``: the release of 1.1
----------------------------------------------------

A fresh clone of ``814bf63`` (``ECO_HOLD_MARGIN`` = 9 in ``flow/closure.mk``, committed in ``c8958f3``), with
``build/`` an empty link to a new folder under /var/cache, ran ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12
--release"`` from 22:53 to 01:56. No stage was taken from another build and no commit was pulled while the stages
ran; only the CI run below shared the machine, during synthesis and placement. The stages took 9,622 s in all from
synthesis to the hand-off views, the route stage 4,896 s and the ECO round 1,968 s. Since ``flow/closure.mk`` is an
input of the tree stage, every stage from the tree on ran again; up to the final database each stage line and the
router's iterations (15,388, 2,709, 2,064, 91, 6 and 0 violations) equal the first release run's, so the two
``6_final`` layouts are built the same way. The ECO round::

  eco_before: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 2.8 ps
  eco: 2.4 ps setup, 2.8 ps hold; 0 setup and 40 hold endpoints below 9 ps, 0 slew or capacitance misses
  eco: 40 cells added, 40 cells new, swapped or moved, 82 nets to route again
  eco_route: pass 1, 167 nets routed with 0 violations, 43 boxes to check, in 795 s
  eco_check: pass 1, 43 tiles, 325 markers, 12 between a routed and a held net, 6 nets to route again
  eco_route: pass 2, 6 nets routed with 0 violations, 10 boxes to check, in 149 s
  eco_check: pass 2, 10 tiles, 93 markers, 2 between a routed and a held net, 3 nets to route again
  eco_route: pass 3, 3 nets routed with 0 violations, 4 boxes to check, in 93 s
  eco_check: pass 3, 4 tiles, 58 markers, 0 between a routed and a held net, 0 nets to route again
  eco: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS 9.0 ps
  eco: after the round 0 setup and 1 hold endpoints below 9 ps, 0 slew or capacitance misses
  clock_slew: 6869 clock pins, worst 58.5 ps at tt, 0 over 60 ps

as in trials x11 and x12. Its sign-off ended::

  SIGNOFF FAIL smap (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

with ``rebuilt`` and ``record`` failing on 1.0's committed views and figures as before, every other check passing,
and the own checks ``8 passed, 0 failed``. In the same build, ``make views`` copied the hand-off views into
``views/``, ``signoff run signoff/smap.toml -j 12 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals`` with an output folder of its own wrote
``runs/signoff.csv`` (``SIGNOFF PARTIAL``, 9 passed), ``doc/integration_tables.py`` rewrote the tables of
``doc/integration.rst`` from the own checks' views log, and ``make picture`` drew ``doc/layout.png``. Commit
``8f25342`` holds them and an empty ``tb/pending``. The clone then pulled ``8f25342`` (views, figures and documents
only, no input of any stage) and ran the same ``make signoff`` again; it redid no stage and ended::

  SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels

with ``--release``, ``rebuilt`` 5 of 5 and ``record`` 20 of 20 (every figure equal to the recorded one), and the own
checks again ``8 passed, 0 failed``. That sign-off and the own checks took 26 minutes (02:07 to 02:33). Version 1.1
is signed off at ``8f25342``; the figures below are those of this sign-off, equal to the first sign-off's of the
same build wherever both report them.

Counts on ``7_eco`` (``flow/scripts/hold_buffers.tcl``, ``flow/scripts/area_by_kind.tcl``)::

  hold_buffers: 2684 total, 57 to SRAM inputs, 432 to scan inputs, 662 to flop data inputs, 1533 to other logic
  area_by_kind: logic 4653.7, flops 2500.8, gates 166.3, tree 22.1, balancing 39.6, hold 195.7, total 7578.1 um2

Own checks::

  PASS scan_flush: 16 chains, longest 451 flops (build/smap/7_eco.v)
  PASS stage_slack: all 4 stages within 0 to 150 ps
  PASS clock_latency: clk registers from 224.8 ps, spread 93.0 ps (target 100 ps), largest arrival 317.8 ps (target 340 ps) on 7_eco
  PASS vt_mix: SLVT is 3.8 % of the logic cells (2.5 % with taps, fill and decaps), limit 32.0 %
  PASS views: 69 passed, 0 failed on build/smap/handoff

with the registers and SRAM clock pins at 205.7 to 317.8 ps (112.2 ps) and the stages at multiply 2.5, add 14.9,
rotate 76.1 and round 58.5 ps. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +2.5 ps (``u_pipe.lane[1].u_lane.m_q[9]_reg`` to ``real_carry[12]_reg/D``) / +168.5 / +215.1 ps (FF at the output ``tout_data[94]``)
   * - Setup, shift, SS / TT / FF
     - +662.6 / +762.2 / +817.2 ps
   * - Hold, func and shift, SS / TT / FF
     - +23.1 / +15.4 / +9.0 ps, at FF at ``u_steer.gen_row[0].u_ram.u_ram/wd_in[55]``
   * - Port registers against their mean, ``clk``, SS
     - 30.6 ps of 50 (func)
   * - Clock slew at TT
     - 58.5 ps of 60 (``u_pipe.lane[4].u_lane.real_carry[30]_reg/CLK``)
   * - Static IR drop
     - VDD 2.26% (14.2 mV), VSS 2.51% (15.8 mV), at ``u_steer.gen_row[3].u_ram``
   * - Power at SS over the workload window
     - 70.81 mW: SRAMs 51.07 (estimate), clock tree 3.04, leakage 1.51
   * - ``cell_area_um2``, synthesized cells
     - 7,578.1 um2; 49,179 (45,128 without buffers and ties)
   * - Slew, capacitance at SS
     - worst 290.2 ps of 320 (``read_sts[61]_reg/SE``), 8.8 fF of 23.0
   * - DRC, LVS, routing
     - 0 on 82 of 408 windows; 7 of 7; 6 of 6
   * - Coverage, mutants, faults, gate-level runs
     - 99.8% lines, 98.5% branches; 30 of 30 and 20 of 20; 22 of 22; 24 of 24

Against the 1.0 release run and the targets of 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.1 target
   * - Hold buffers (``flow/scripts/hold_buffers.tcl``, ``7_eco``)
     - 6,728
     - 2,684
     - at most 3,000
   * - Leaf balancing buffers (cts log)
     - 708
     - 388
     - 0, or the count with its reason
   * - ``clk`` insertion delay spread at the registers, SS
     - 101.3 ps (172.8 with the SRAM clock pins)
     - 93.0 ps (112.2 with the SRAM clock pins)
     - at most 100 ps
   * - ``clk`` largest insertion delay at the registers, SS
     - 400.5 ps
     - 317.8 ps
     - at most 340 ps
   * - Worst hold at FF
     - +2.2 ps
     - +9.0 ps
     - at least +5 ps
   * - ``cell_area_um2``
     - 7,986.5 um2
     - 7,578.1 um2 (5.1% less)
     - at least 4% less
   * - ``power_mw`` (clock tree)
     - 70.88 mW (3.27)
     - 70.81 mW (3.04)
     - less
   * - Route stage wall time, first detailed-route iteration
     - 8,392 s, 14,910
     - 4,896 s, 15,388
     -

Further DRC draws on the 1.1 release layout
-------------------------------------------

The DRC check runs the deck on a draw of 82 of the die's 408 windows of 10 um. Three more draws ran on the second
release run's ``7_eco`` in its own build (``signoff run signoff/smap.toml -j 6 --only drc --seed N``, each with its
own ``--out``, one after another beside the confirmation run):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in the rules that stock blocks break too (not judged)
   * - sign-off's own (no seed)
     - 0 violations, 3 of 3 items passed
     - 25,936 in 16 rules
   * - ``--seed 2``
     - ``PASS drc 3 of 3 items passed`` (1,137 s)
     - 26,869 in 17 rules
   * - ``--seed 3``
     - ``PASS drc 3 of 3 items passed`` (1,158 s)
     - 28,215 in 17 rules
   * - ``--seed 4``
     - ``PASS drc 3 of 3 items passed`` (1,146 s)
     - 27,402 in 17 rules

The draws may overlap, and their union was not counted, so this is not a DRC of the whole die.

CI
--

``.ci/run`` in a fresh clone with an empty HOME gave ``8 passed, 0 failed`` on ``9c2099e`` (1,052 s) and on
``a5c2bae`` (1,257 s, run at low priority beside the route stage), whose flow scripts equal ``cb52119``'s.
On ``814bf63`` it gave ``8 passed, 0 failed`` in 1,392 s, beside the second release run's synthesis and placement,
and on ``01d981a``, the commit that declares 1.1, ``8 passed, 0 failed`` in 1,280 s (at low priority, beside the
confirmation run's synthesis and placement).

Confirmation run, ``8f25342``
-----------------------------

A fresh clone of ``8f25342`` itself, the signed-off commit, with ``build/`` an empty link to another new folder under
/var/cache, ran ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` in one go from 02:34 to 05:39, beside the
CI run on ``01d981a`` and the three DRC draws above. Its stages took 9,461 s (route 4,954 s) and it ended::

  SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels
  8 passed, 0 failed

Its ``7_eco.def`` equals the second release run's byte for byte, and each of sign-off's 101 figures equals that run's.
So one clean ``make signoff`` of the signed-off commit, with nothing taken from another build, passes ``--release``.
