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

A first route run (02:14) reached global routing with no overflow (setup -38.1 ps at global route, +6.9 ps after
its repair, hold +12.0 ps) and was ended in detailed routing when the machine stopped. The build cache went with
it, so the run below rebuilt every stage from synthesis.
