Version 1.3: a new layout with gated SRAM clocks
================================================

This record covers the runs of version 1.3 on the main build (``THREADS=8``): the fold of 1.2 into the sources,
synthesis and placement of the new RTL against the folded 1.2, the clock tree attempts, and the first whole run to
the hand-off views and its sign-off. The specification's section "Version 1.3: SRAM access power" gives the plan
and the expected figures.

Fold of 1.2 and the function checks
-----------------------------------

On ``c1ec2d2`` (1.2 folded into ``rtl/``, ``model/``, ``tb/`` and ``tests/``) ``signoff lock`` passed and
``signoff run signoff/smap.toml --only lock,design,bench`` passed all 16 bench items. On the 1.3 RTL, ``--only
lock,design,bench,coverage,mutants`` gave 99.4% of lines and 98.2% of branches from the locked bench alone, and
100% of both mutant kinds caught. ``signoff run signoff/smap.toml --only faults -j 4`` passed every fault before ``p6_adopt_without_read`` was
added (33 entries now; the whole sign-off below runs all of them). The further
bench of the top (``tests/run_tag_bench.sh``) passed 7 of 7 cases and the access check (``checks/sram_access.sh``)
passed its 12 runs (15,832 tones); over the workload window it counted 508 steering accesses (127 per macro), no
STBC access, 127 matrix loads and 2,048 tones. ``.ci/run`` in a fresh clone of ``bba6ab4`` with an empty HOME gave
``10 passed, 0 failed`` in 1,137 s, with the tree stage running beside it.

Placement
---------

Synthesis gave 49,244 cells (folded 1.2, same script: 49,751 after placement against 49,705 for 1.3). Floorplan
utilization 54.28%. After detailed placement: setup +4.2 ps at SS, hold -11.3 ps at FF (before hold repair, which
the tree stage makes), 49,705 cells, SLVT 3.7% of the logic cells, utilization 57.1%. The folded 1.2 placed in a
scratch worktree with the same scripts gave +3.4 ps.

Power at placement was not compared. Sign-off's power check needs routed nets (on ``place.odb`` it stopped with
``extraction found no routed net``), and a vectorless OpenSTA report on the placed 1.3 database (147.6 mW, almost
all of it combinational switching at OpenSTA's default input activity) does not see a gated clock as gated and says
nothing about the change; its script was not kept. Power is compared on the routed layouts only: 1.2's release run
against this run's sign-off, both from ``signoff``'s power check on the workload window.

Clock tree
----------

The SRAM gates are placed at their macro's clock pin at the stitch step (``ICGx2``), and after the tree each moves
up one level, onto the net that drives its leaf's buffer (``flow/scripts/cts.tcl``). Attempts, in order:

- The first tree run stopped on a bracket in the SRAM gate test (fixed in ``bba6ab4``).
- The next run met timing but gave 82.6 ps and then 85.3 ps of clock slew at TT, at ``stbc_overflow_reg`` and two
  other registers 37 um from their driver on a net with a 100 um branch. The far-sink rule only gave repeaters to
  sinks on nets whose own spread was large; the fix (``8920feb``) also gives repeaters to sinks over half the
  far-sink distance on any net that has a branch over twice that distance. Worst clock slew at TT at the tree
  stage is now 45.3 ps.
- A guard that kept repeaters off the port registers' nets was tried and reverted: the port registers' spread rose
  to 63 ps against 23.1 ps without it.
- Moving the SRAM gates two or three levels up gave 174 to 1,370 ps of slew at the gates' clock pins (the nets
  above the leaves are long and their drivers sized for one load); one level up was kept. A dedicated branch buffer
  for the gates gave high input slew at that buffer; removing the ``BUFx12`` behind each gate gained nothing.

The kept tree (``5_cts``, estimated parasitics): 600 gated nets, 6 SRAM gates moved up one level, 314 balancing
buffers, port registers within 23.1 ps, setup +3.6 ps, hold +11.8 ps. The SRAM gates' enable paths had 11.5 to
44.8 ps of setup slack (steering) and about 367 ps (STBC). ``checks/clock_latency.tcl`` on ``5_cts`` put the SRAM
pins at 227.0 to 244.2 ps, 2.2 ps behind the earliest register (1.1's ``5_cts`` by the same measure: 7.4 ps behind;
1.1's release layout: 19 ps ahead). Macro inputs with less than 20 ps of hold (the 8 ps macro margin included)
numbered 312 (1.1's ``5_cts``: 270); the worst was -12.9 ps at an STBC address pin before repair.

The SRAM gates' clock pins see 127 to 209 ps of slew at SS on the tree's estimate; the flow's own clock slew check
counts register and macro clock pins only, so the sign-off clocks and electrical checks below are the judges.

Route
-----

A first route run reached global routing with no overflow (setup -38.1 ps at global route, +6.9 ps after its
repair, hold +12.0 ps) and was ended in detailed routing when the machine stopped. The build cache went with it, so
the run below rebuilt every stage from synthesis.

Whole run on the main build, ``cb8df6b``
----------------------------------------

``make handoff THREADS=8`` from an empty build, with nothing else on the machine. Every stage line up to the tree
equals the ones above. From the stage log::

  global_route: setup WNS -38.1 ps, TNS -337.2 ps, hold WNS 8.2 ps
  global_repair: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 12.0 ps
  route: 0 routing violations, 0 antenna violations
  route: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 0.3 ps
  final: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 0.3 ps
  eco: 15.6 ps setup, 2.5 ps hold; 0 setup and 25 hold endpoints below 9 ps, 0 slew or capacitance misses
  eco: 19 cells added, 19 cells new, swapped or moved, 40 nets to route again
  eco_route: pass 1, 67 nets routed with 0 violations, 18 boxes to check, in 138 s
  eco_check: pass 1, 18 tiles, 177 markers, 1 between a routed and a held net, 2 nets to route again
  eco_route: pass 2, 2 nets routed with 0 violations, 3 boxes to check, in 45 s
  eco_check: pass 2, 3 tiles, 54 markers, 0 between a routed and a held net, 0 nets to route again
  eco: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 8.5 ps

The route and final stages read hold in one session with both corners, which reads FF hold worse than sign-off
(the README's open items); the ECO round times each corner with its own SPEF. Stage times
(``build/smap/logs/*.time``): synthesis 95 s, global placement 188 s, tree 186 s, route 1,882 s, final 174 s, ECO
round 476 s, views 136 s; 3,275 s from synthesis to the hand-off views. The route took half of 1.2's release run's
(3,812 s); the first detailed-route iteration left 4,690 violations, and five iterations cleared them.

``make views`` then copied the views (``436fb73``): ``smap.lef`` is byte-equal to 1.2's, and the Liberty and SDC
files changed throughout (every pin's arcs moved, see ``doc/integration.rst``).

On ``6_final`` with its SPEF, before the ECO round, ``flow/scripts/macro_hold.tcl`` at FF gave a worst hold of
+6.6 ps at the SRAM macro inputs (``u_steer.gen_row[0]`` ``wd_in[53]``; STBC macros +9.3 and +7.4 ps; no input
below 5 ps), and ``checks/clock_latency.tcl`` at SS gave::

  clk: 4976 register clock pins, 211.0 to 283.8 ps, spread 72.9 ps, 1st percentile 233.1 ps, 99th percentile 278.9 ps
  clk: SRAM clock pins 200.9 to 217.4 ps, lead on the earliest register -6.5 ps

The latest SRAM clock pin arrives 6.5 ps after the earliest register and 15.7 ps before the first percentile of the
registers. In 1.1's release layout the pins led the earliest register by 19 ps; hold at the macro inputs now rests
on the hold repair of the tree stage and the ECO round (both with the 8 ps macro margin) rather than on that lead.

Power and drop on the main build's ``7_eco``: ``signoff run signoff/smap.toml --only power,ir -j 4`` (``SIGNOFF
PARTIAL``, 2 passed)::

  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  power_mw=53.885, macro_power_mw=34.945, clock_power_mw=2.554, leakage_power_mw=1.537
  drop/VDD 1.6751 % (10.6 mV at clkbuf_leaf_15_clk), drop/VSS 1.6813 % (10.6 mV at u_steer.gen_row[3].u_ram.u_ram)

From ``power/instances.tsv``, each steering macro takes 41.98 uW of internal (clock pin) power, 0.6 to 1.2 uW of
input pin switching and 128.9 uW of leakage (0.1715 to 0.1721 mW), and each STBC macro its leakage alone
(0.1289 mW): 0.945 mW for the six, on top of the 34.0 mW allowance. 41.98 uW over the 8,216 ns window is 345 pJ, 128.2
clock cycles of 2.69 pJ; ``checks/sram_access.sh`` counts 127 accesses of each steering macro in the window (41.58
uW). The 0.4 uW between the two was not traced.

First release run, ``436fb73``: ``record`` fails on the moved figures
---------------------------------------------------------------------

A fresh clone of ``436fb73`` in ``/work``, beside the locked limits, with ``build/`` an empty link to a new folder
under /var/cache, ran ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` from 03:36 to 04:56 (4,510 s).
Only the ``--only power,ir`` run above (before its route stage) and short reports shared the machine. Every stage
line equals the main build's, and the views it built equal the committed ones. Its sign-off::

  SIGNOFF FAIL smap (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels
  FAIL  record       17 of 20 items passed
        fail excepted_endpoints: 3788, recorded as 3756 (within 0.02)
        fail power_mw: 53.885, recorded as 70.806 (within 1.42)
        fail wire_length_um: 3.8102e+05, recorded as 3.9355e+05 (within 7.87e+03)

The record held 1.1's figures of ``smap``, and a new layout moves them, power on purpose. The first lines of this
record's section on the main build give its stage lines; they are the same here. Every other check passed
(``lock`` 3 of 3, ``rebuilt`` 5 of 5, ``faults`` 33 of 33), and the own checks passed 10 of 10. A ``--record`` run
must therefore come before the release run, not after it as planned.

``signoff run signoff/smap.toml --record -j 12 --out ...`` on the same build then gave ``SIGNOFF PASS smap: 30
passed; not applicable: frozen, antenna, levels, record`` and wrote 18 figures of ``smap`` into
``runs/signoff.csv`` (power 53.8847 mW, setup +15.646 ps, hold +8.538 ps, cell area 7,667.72 um2, wire length
381,022 um, 49,238 synthesized cells, 30,298 timed endpoints, 3,788 excepted). The rows of ``smap_clip``, whose
configuration left main with the fold, were taken out of the file; they stand at ``f4fe23b``.

Figures of the release build (sign-off ``report.json`` and the own checks' logs)::

  setup  func SS +15.646, TT +148.964, FF +194.654 ps; shift SS +588.096, TT +714.975, FF +785.990 ps
  hold   SS +20.340, TT +16.266, FF +8.538 ps in both modes (FF: u_steer.gen_row[0].u_ram.write_data[14]_reg/QN
         to u_steer.gen_row[0].u_ram.u_ram/wd_in[14])
  clocks slew at TT 46.05 ps over 6,888 register clock pins; port registers within 29.8 ps of their mean at SS
  electrical worst slew 310 ps of 320 at FF (_49310_/A1)
  power 53.885 mW, macros 34.945 mW, clock tree 2.554 mW, leakage 1.537 mW; drop VDD 1.6751 %, VSS 1.6813 %
  stage_slack multiply 15.6, add 16.2, rotate 68.5, round 51.2 ps
  clock_latency clk registers 211.0 to 283.8 ps (spread 72.8 ps); SRAM clock pins 200.9 to 217.4 ps,
         lead on the earliest register -6.5 ps
  vt_mix SLVT 3.8 % of the logic cells; scan_flush 16 chains, longest 452 flops; views 69 passed
  sram_access 12 runs, 15,832 tones; tag_bench 7 of 7

``flow/scripts/macro_hold.tcl`` at FF on this ``7_eco`` agrees with sign-off: worst hold at the SRAM inputs +8.5 ps
(``gen_row[0]`` ``wd_in[14]``; the other steering macros +9.1 to +12.2 ps, the STBC macros +9.3 and +9.2 ps; none
below 5 ps). ``flow/scripts/hold_buffers.tcl`` on the main build's identical ``7_eco``: 2,662 hold buffers, 33 of
them to SRAM inputs (1.1: 2,684 and 57).

Release run, ``6090d06``
------------------------

A fresh clone of ``6090d06`` (the recorded figures committed; no stage input changed since ``436fb73``) in
``/work``, beside the locked limits, with ``build/`` an empty link to a new folder under /var/cache, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` from 05:13 to 06:45 (5,382 s). Nothing else ran on the machine
but short reports on the main build and, before its route stage, an inspection at TT (below). It ended::

  SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  faults       33 of 33 items passed
  PASS  record       20 of 20 items passed
  10 passed, 0 failed
  smap signoff exit 0
  smap checks exit 0
  make exit 0 after 5382 s

This is the verdict of version 1.3. Its ``7_eco.def`` is byte-equal to the first release run's, its hand-off views
to ``views/``, and every sign-off figure equals the first run's but the RTL simulation time. Stage times: synthesis
98 s, global placement 202 s, tree 199 s, route 2,273 s, final 182 s, ECO round 671 s, views 132 s. The ECO round
made the same edits and passes as on the main build (19 cells added, 67 and 2 nets routed, hold +8.5 ps in its view).

A separate ``signoff run signoff/smap.toml --record -j 12 --out ...`` on the release build afterwards gave
``SIGNOFF PASS smap: 30 passed; not applicable: frozen, antenna, levels, record`` and left ``runs/signoff.csv`` as
committed.

CI on the declaring commit
--------------------------

``.ci/run`` in a fresh clone of ``2c92750``, the commit that declares 1.3, with an empty HOME and nothing else on the
machine, gave ``10 passed, 0 failed`` and exited 0 after 763 s.

Power against the specification's derivation
--------------------------------------------

.. list-table:: Power at SS over the workload window (mW)
   :header-rows: 1

   * - Part
     - 1.2 (release run)
     - 1.3 expected
     - 1.3 (this run)
   * - Total
     - 70.83
     - about 54.7
     - 53.88
   * - Allowance, six macros
     - 34.00
     - 34.00
     - 34.00
   * - Macro clock pins
     - 16.14
     - 0.17
     - 0.168 (4 x 41.98 uW; STBC 0)
   * - Macro leakage
     - 0.77
     - 0.77
     - 0.773
   * - Macro input pins
     - 0.16
     - at most 0.16
     - 0.004
   * - Macros' Liberty part
     - 17.07
     - about 1.1
     - 0.945
   * - Logic and clock tree
     - 19.76
     - about 19.6
     - 18.94 (clock tree 2.55; 1.2: 3.04)

The macro clock pins and leakage came out as derived. The input pins took 4 uW against a bound of 0.16 mW (1.2's
figure, kept as an upper bound); why they take so much less than in 1.2 was not traced. Logic and tree took 0.7 mW less
than derived, 0.5 mW of it in the clock tree, whose insertion delay is lower on this layout (registers 211.0 to
283.8 ps against 224.9 to 317.9 ps) and whose six macro clock buffers now switch only in the cycles with an access; the split of the 0.7 mW between these
was not measured.

Weaknesses found by reading the layout
--------------------------------------

- Clock gate clock pins. With an inspection script (not kept) at TT on the main build: on ``5_cts`` with the tree's
  estimate, 330 of the 600 clock gates' ``CLK`` pins were over 60 ps, the SRAM gates at 73.3 to 108.2 ps; on
  ``7_eco`` with an extraction, 316, the register gates up to 80.1 ps (median of those over, 68.4 ps) and the SRAM
  gates at 62.1 to 97.7 ps. Sign-off's clocks check and the flow's own slew check count register clock pins only
  (6,888, worst 46.05 ps); the electrical check holds these pins to Liberty's 320 ps. The SRAM gates sit on the
  level-2 nets (``clknet_2_2_0_clk``, ``clknet_2_3_0_clk``), each with 11 sinks and 70 to 90 um from its driver to
  the steering gates. 1.2's layout was not measured this way.
- 20 buffers drive nothing (16 ``place*`` and 4 ``wire*``). In ``global_place.odb`` each drove a scan input; in
  ``stitch.odb`` none has a load, since the stitching rewired the chains by location. The stitch step removes such
  buffers only in front of the scan outputs.
