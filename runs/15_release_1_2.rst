Release 1.2: clip status as an ECO on the 1.1 layout
====================================================

This record covers the release runs of version 1.2: one clean ``make signoff`` of a fresh clone that built 1.1 and
the clip-status ECO from an empty ``build/``, its sign-off again once the clone stood where ``signoff`` finds the
locked limits, the ``--record`` runs, and a second clean run of a fresh clone as confirmation.

First release run, ``db55272``
------------------------------

A fresh clone of ``db55272``, with ``build/`` an empty link to a new folder under /var/cache, ran ``make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` from 17:58 to 21:37. Nothing else used the machine but the short
probe below. The 1.1 stages printed the figures of the 1.1 release::

  route: 0 routing violations, 0 antenna violations
  eco: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS 9.0 ps
  eco: after the round 0 setup and 1 hold endpoints below 9 ps, 0 slew or capacitance misses
  clock_slew: 6869 clock pins, worst 58.5 ps at tt, 0 over 60 ps

The 1.1 ECO round took three route passes (3, then 2, then 0 markers between a routed and a held net). Stage times
(``build/smap/logs/*.time``): synthesis 177 s, global placement 458 s, clock tree 344 s, route 3,812 s, final 246 s,
ECO round 1,437 s.

The clip-status ECO then ran from this ``7_eco``. From ``build/smap_clip/logs/*.time`` and the stage log::

  clip_sources 2 s, synth 189 s, clip_patch 44 s, clip_eco 2,438 s, clip_stream 15 s, clock_slew_7_eco 65 s
  (2,753 s from 1.1's 7_eco to the ECO layout; the views take about 150 s more)
  clip_patch: 15 registers added, 4 changed; 80 cells added, 41 layout nets reused, 4 pins moved
  clip: 88 cells added, 431 fill cells removed, 143 nets to route again, in 200 s
  eco_route: pass 1, 317 nets routed with 0 violations, in 930 s
  eco_check: pass 1, 33 tiles, 214 markers, 14 between a routed and a held net, 20 nets to route again
  eco_route: pass 2, 20 nets routed with 0 violations, in 297 s
  eco_check: pass 2, 11 tiles, 122 markers, 0 between a routed and a held net, 0 nets to route again
  clip_report: eco, slow setup WNS 2.6 ps, slow hold WNS 14.3 ps, fast hold WNS 7.7 ps

Every line equals the first whole ECO run's (``14_clip_eco.rst``), and the ECO picture is byte-equal to the
committed ``doc/clip_layout.png``; the hand-off views of the ECO layout are byte-equal to ``views/``. The ECO took
2,753 s here against 1,245 s in that run, with the same nets routed: each session took about twice as long (route
pass 1 930 s against 380 s, the patched synthesis 189 s against 102 s). The cause was not traced; the 1.1 route
stage of this run was faster than in the 1.1 release (3,812 s against 5,253 s). Both are within the hour.

Its sign-off::

  SIGNOFF PASS smap: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS smap_clip: 31 passed; not applicable: lock, antenna, levels

and the own checks passed 8 of 8 on each layout. ``lock`` was not applicable because the clone lay under
/var/cache, where ``signoff`` finds no locked limits beside the project. With ``lock`` not compared, this run is
not the release verdict. ``smap``'s figures on the rebuilt 1.1 equal those of the 1.1 release (setup +2.467 ps at
SS, hold +8.979 ps at FF, cell area 7,578.1 um2, 70.806 mW) and its ``record`` check passed.

The same build, with the lock compared
--------------------------------------

The clone was moved beside the locked limits (the link of ``build/`` is absolute), brought to ``f4fe23b`` (two
commits that change no stage input: a documentation fix and ``flow/scripts/clip_net_diff.py`` with its make target),
and ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` was run again. It redid no stage: the first lines of
its log are the ``signoff run`` commands. It ran from 21:38 to 22:37, alongside the confirmation run below::

  SIGNOFF PASS smap: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS smap_clip: 32 passed; not applicable: antenna, levels

``lock`` passed in both (``0 of 83 locked files are missing or changed``), and every figure equals the first
sign-off's (``smap_clip``: cells_added 88, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 311,
setup +2.557 ps at SS, hold +7.715 ps at FF, 70.834 mW, IR drop 2.51%, clock slew 58.535 ps). The own checks passed
8 of 8 on each layout again, and ``make signoff`` exited with 0. These are the verdicts of version 1.2.

Record runs
-----------

On the same build at ``f4fe23b``, each in a run of its own with its own ``--out``:
``signoff run signoff/smap.toml --record -j 4`` gave ``SIGNOFF PASS smap: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``, and ``signoff run signoff/smap_clip.toml --record -j 8`` gave ``SIGNOFF PASS
smap_clip: 31 passed; not applicable: antenna, levels, record``. Neither changed ``runs/signoff.csv``, which already
held the figures of both names from the first ECO run, so nothing was committed from them.

Further DRC draws
-----------------

``signoff run signoff/smap_clip.toml --only drc --seed 2`` and ``--seed 3`` on the ECO layout (own ``--out`` each)
passed, 3 of 3 items each, on other draws of 82 of the 408 windows. Which windows hold new cells was not counted,
nor the union of the draws.

Confirmation run, killed
------------------------

A fresh clone of ``f4fe23b`` beside the locked limits, with ``build/`` an empty link to another new folder under
/var/cache, started ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` at 21:10, as confirmation. Its
stages repeated the first run's lines up to the clock tree (``cts: setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 10.9
ps``). In the first detailed-route iteration, at 20.4 GB, the kernel killed the router (``Killed``, make error
137), while the two sign-offs above and the ``--record`` run of ``smap`` ran beside it on the 48 GB machine. A
clean run of about three and a half hours no longer fit in the session, so it was not started again.

Nets rerouted by cause
----------------------

``make clip-net-diff`` (``flow/scripts/clip_net_diff.py``) compares every net's wiring in the ECO layout's DEF with
1.1's ``7_eco.def``, each net's routing taken as the set of its segments, and puts each changed net under the ECO
list that routed it. On this run::

  clip_net_diff: start nets 53696, ECO nets 53784, new 88, removed 0
  clip_net_diff: existing nets with other wires: 223, pins 55, neighbour 158, check 10, unexplained 0
  clip_net_diff: existing nets with other connections: 55
  clip_net_diff: nets that the ECO routed and whose wires came out as they were: 18

The 311 nets that ``frozen`` counts are these 88 new nets and 223 existing nets with other wires: 55 whose pins the
edit changed, 158 held neighbours of new cells routed again for clearance, and 10 routed again in pass 2 for a
marker of the check. No net changed that the ECO did not route. The ECO routed 329 nets in all (317 in pass 1, 12
more in pass 2); 18 of them came out with their wires as they were, which is why ``frozen`` counts fewer nets than
the ECO routed. With one coordinate of one net that the ECO did not route shifted by 72 nm in a copy of the start's
DEF, the script printed ``unexplained 1`` and ``1 nets changed that the ECO did not route`` and exited with 1.

Worst paths
-----------

From ``build/signoff/smap_clip/report.json`` of the first release run (slack items), against ``smap`` on the same
build:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.1 setup
     - 1.2 setup
     - 1.1 hold
     - 1.2 hold
   * - func SS
     - +2.5
     - +2.6
     - +23.1
     - +14.3
   * - func TT
     - +168.5
     - +170.7
     - +15.4
     - +13.6
   * - func FF
     - +216.4 (internal), +215.1 (outputs)
     - +218.0 (internal), +213.4 (outputs)
     - +9.0
     - +7.7
   * - shift SS
     - +662.6
     - +540.4
     - +23.1
     - +14.3
   * - shift TT
     - +762.2
     - +679.5
     - +15.4
     - +13.6
   * - shift FF
     - +817.2
     - +759.0
     - +9.0
     - +7.7

All in ps. The func SS path is 1.1's (``lane[1]`` ``m_q[9]`` to ``real_carry[12]``, the multiply stage). The hold
misses' worst endpoints moved to the new logic at TT and FF: ``armed_ru_map[597]_reg`` to the scan input of
``clipped_sticky[0]_reg``, a scan link that the ECO's hold repair mended to its 9 ps margin in its own view and that
sign-off reads at +7.7 ps at FF, above the +5 ps target. At SS the worst hold is the first stage of the request
synchronizer, as in 1.1, at +14.3 ps against +23.1 ps.

The shift-mode setup drop from +662.6 to +540.4 ps is read off the path. Sign-off's worst shift path is
``transfer_clear_sticky_reg`` (``cfg_clk``) to ``clipped_sticky[1]_reg/D`` (``clk``), a crossing from the transfer
register to the core that the SDC bounds with ``set_max_delay 1000 -ignore_clock_latency`` in both modes. With the
shift clock at 10 ns the core paths have ten times the room, so the worst shift path is the bounded crossing with
the least room; in 1.1 it was ``transfer_discard_load_reg`` to ``sld_ready_reg/D`` (+662.5 ps). OpenSTA passes no
clock edge through a clock gate whose enable is held at 1, so in shift mode it leaves the transfer register
unclocked and finds no path from it; the path was therefore reported at SS with the functional SDC, where the bound
is the same, on the ECO layout with its SPEF (a scratch session, ``report_checks -from transfer_clear_sticky_reg -to
clipped_sticky[1]_reg/D``)::

  transfer_clear_sticky_reg/QN   71.1   71.1
  place5956/Y   BUFx2            45.9  117.0
  _87901_/Y     NOR2x1  fo 7     73.6  190.6   (1.1's clear term, at x 35 um, y 77 um)
  clip_cell_44/Y OAI22x1  20.4 fF, slew 289.4 ps   131.5  322.1   (at x 34 um, y 88 um)
  clip_cell_45/Y AND2x2            96.1  418.1   (at x 90 um, y 36 um)
  clipped_sticky[1]_reg/D         11.5  429.6   required 970.0, slack 540.4 ps

The same clear term reaches ``late_symbol_sticky_reg/D`` in 249.5 ps (slack 726.7 ps). The loss is the wire from
``clip_cell_44`` to ``clip_cell_45``. ``flow/scripts/clip.tcl`` aims each new cell at the mean of the existing
pins on its nets and leaves nets of new cells alone where an existing one is present, so the next-state gate of
each ``CLIPPED`` bit, whose one existing net (``_45885_``) lies by 1.1's sticky logic in the west of the core, sits
there, and the AND gate after it sits about 108 um away (Manhattan) by its own existing input (``_45296_``), with
the flop in between. An OAI22x1 drives that wire, and
sign-off's worst slew at SS is now on it: ``clip_cell_45/B`` 296.5 ps against the Liberty limit of 320 ps
(``electrical``, ``slew/func/SS``). It passes, with the least margin of any pin at SS. A placement of such chains
next to their flop, or a stronger drive, would remove it; that changes the ECO layout, so it is listed as an open
item and not made in this release.

Stage slacks (``checks/stage_slack.tcl``, SS, ``7_eco.spef``, window 0 to 150 ps)::

  1.2: multiply 2.6, add 14.9, rotate 77.9, round 60.3 ps
  1.1: multiply 2.5, add 14.9, rotate 76.1, round 58.5 ps

Probe: the clear-window cases at other ``cfg_clk`` periods
------------------------------------------------------------

The clip cases around a clear (E2 and E5 of the design review) plan their expectations with ``READ_BEFORE_ARM`` =
23 core edges, derived in ``tests/gen_cases.py`` for the 5.0 ns ``cfg_clk``. In a scratch copy of the patched
sources (not committed), ``test=errors`` and ``test=core_reset`` were generated again with a ``CFG_CLOCK`` command
of another period and run with sign-off's Verilator build (its ``models.sv`` and flags, taken from a ``signoff run
signoff/smap_clip.toml --only bench`` of the patched copy at ``ad9c584``, 16 of 16 items passed):

.. list-table::
   :header-rows: 1

   * - ``cfg_clk`` period
     - ``test=errors``
     - ``test=core_reset``
   * - 4.988, 4.994, 5.000, 5.006, 5.012 ns
     - BENCH PASS
     - BENCH PASS
   * - 4.000 and 4.750 ns
     - BENCH FAIL, one error: ``STATUS read 00000580 before the clear armed at edge ..., expected 00000180``
     - BENCH PASS
   * - 5.250 and 6.000 ns
     - BENCH FAIL, one error: ``STATUS read 00000180 before the clear armed at edge ..., expected 00000380``
     - BENCH PASS

At other periods the window from the core state that a read returns to the arm of the clear is not 23 core edges,
so the expected read that the case plans does not hold there. Whether each failing read is the one that the
interface's rule gives at that period was not worked out. The window cases are therefore tied to the 5.0 ns period;
the README lists it. With the ORFS fakeram Verilog models in place of sign-off's ``models.sv``, ``test=errors``
failed at 5.0 ns too (tones from the STBC macros mismatched), so the probe used sign-off's models only.
