Routed ECO: only the changed nets are routed again
==================================================

The ECO round of ``runs/08_closure.rst`` mended the clean layout's misses in its own view, but its detailed route
then worked on the whole block and did not converge. This record covers the new detailed route of the round, the
trials that shaped it, and the round on the clean run's ``6_final``.

Why the whole block was routed again
------------------------------------

The detailed router has no mode that routes some nets and leaves the wires of the others alone. Given the routed
block with 100 nets' wires destroyed, it read guides for every net (534,901), kept the existing wires through its
first iterations, and walked every gcell of the block in each iteration (25 minutes each at 8 threads, 24 GB). Its
first iteration ended with 1,484 violations, 746 of them metal spacing on M1 and 525 on M2, between wires that it
does not rip up in its first iterations, and the third stood at 1,269. A later attempt stopped on
``[ERROR DRT-1231] Pin ... does not have access point`` at the scan inputs of two registers that the edit had not
touched.

How the round routes now
------------------------

The round has three sessions, which ``flow/scripts/eco.tcl`` starts in turn:

1. ``eco.tcl`` reads ``6_final`` and the SPEF once per corner, repairs inside one incremental window of the global
   router, legalizes with every unchanged cell locked, and lists the nets whose pins changed or moved, or which the
   round left without wires. It writes the patched layout as DEF (``build/smap/eco/patched.def``) with those nets'
   wires removed, and the list of new, resized and moved cells.
2. ``eco_route.py`` (``openroad -python``) reads that DEF. Each net that keeps its wires becomes a special net
   whose shapes are special boxes of the same outline, so the router sees them as fixed. A net with a shape on M1
   or M2, or a via from M1 or M2, within one track of a new or moved cell loses its wires and is routed too, since
   the router never checks fixed shapes against fixed shapes. Global and detailed routing then see only the nets to
   route. Their entries, and the vias that they use, are spliced into the patched DEF (``merged.def``).
3. ``eco_check.tcl`` reads ``merged_1.def``, in which every net is an ordinary routed net again, and runs the
   router's checker (``drt::check_drc``) in 20 um tiles, widened by 1 um, that hold a shape of a routed net. The
   router does not check corner spacing between its wires and the fixed shapes of the held nets (below). The nets
   of every marker that names a routed net go to a further pass of ``eco_route.py``, which routes them again from
   the last pass's layout, and its check follows. The fifth pass must be clean.
4. ``eco_finish.tcl`` reads the last pass's layout, places fillers, checks macros, supplies, antennas and that every net is
   routed, writes ``7_eco`` (database, DEF, netlist), extracts it and reports the slack with the SPEF read once per
   corner.

Trials on the clean run's ``6_final``
-------------------------------------

The trials ran in a scratch build folder that read the clean run's ``6_final`` by link, from a copy of the working
tree.

- First trial: 225 nets routed with 0 violations in 15 minutes (374, 42, 30, 4, 4, 0 violations over six
  iterations). The last session then stopped on ``the ECO layout has unrouted nets``: 37 nets had lost their wires
  without being on the list. They still had wires when the list was taken and none in the DEF written after the
  global router's window closed. The list is now taken after the window closes, and ``eco_route.py`` also routes
  any net with pins to join but no wires (it found 0 in the next trials).
- Second trial: every net routed, setup +5.3 ps and hold +2.2 ps in the last session's view, but the 12 slew
  misses were still there. ``repair_design`` judges a routed net without its wires in a session with no estimate
  (``EST-0027``): it split the 12 far clock-gate test enables off behind a BUFx2, which then drove 49 fF of wire
  (445 ps at SS). The round now mends slew and capacitance misses from its own view, which
  has the wires: a buffer or inverter that drives such a net is sized up step by step, and where the miss remains
  (the ``scan_mode`` net is driven by a BUFx24 already) a BUFx12f at the middle of the pins over their limits takes
  them over.
- Third trial, with the code of commit ``704ff7d``: all misses mended in the round's view. The same code then ran
  on the clean run (below), and sign-off's routing check found five corner spacing markers on M2 in its
  ``7_eco``::

    fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _00298_ and net6019 at 116.150 86.769 um,
      _25543_ and _25544_ at 89.365 121.329 um, _44013_ and net4525 at 104.764 48.969 um and 2 more

  In each, one net was routed by the round and the other held (``_00298_``, ``_25543_`` and ``_44013_`` held;
  ``net6019``, ``_25544_`` and ``net4525`` routed). The M2 rule is a 20 nm convex corner spacing; the markers are
  17 to 18 nm boxes between via landings on neighbouring tracks. The router had reported 0 violations, so it does
  not check that rule against fixed shapes of other nets. ``eco_check.tcl`` on the spliced layout found the same
  five in four boxes around them (``eco_check: pass 1, 4 tiles, 19 markers, 5 on routed nets, 10 nets to route
  again``). Its other 14 markers named only held nets and lay at the boxes' edges, where the checker reports false
  markers.
- A second pass that routed those 10 nets again left 0 violations in the router's view in 8.5 minutes, but its
  check found two new corner spacing markers against other held nets (``net5708`` and ``net5766``, ``_00298_``
  and ``_23313_``) and four markers on ``net5781`` alone. A pass that kept every net within 5 um of the markers as
  ordinary routed nets, so that the router would check and repair them in place, spent 8 minutes in pin access
  alone with 2,472 such nets and was stopped.

Of the 58,661 nets of the trial's ``7_eco``, the 58,391 that were not routed again have DEF entries, connections
and wiring, equal in text to those of ``6_final`` (a comparison of the two DEF files' ``NETS`` sections).

The round on the clean run
--------------------------

The clean run's checkout (``/work/clean`` in ``runs/08_closure.rst``) took commit ``704ff7d``, which changed only
the ECO round's scripts, so ``make signoff THREADS=8`` ran the round on the clean run's own ``6_final`` and went on
to the hand-off views and sign-off. The stamps of every earlier stage were unchanged. The round took 1,854 s::

  eco_before: setup WNS -4.0 ps, TNS -4.0 ps, hold WNS -2.4 ps
  eco: -4.0 ps setup, -2.4 ps hold; 1 setup and 4 hold endpoints below 0 ps, 12 slew or capacitance misses
  eco: 12 pins of net6784 over their limits moved behind a buffer at (88.3, 128.6) um
  [INFO RSZ-0046] Found 51 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 48 hold buffers.
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  eco: 13 cells swapped to another threshold flavor or size
  eco: 49 cells added, 62 cells new, swapped or moved, 137 nets to route again
  eco_route: 0 nets without wires that nets.txt does not list
  eco_route: 270 nets to route, 133 of them for wires near 62 new, swapped or moved cells; 58391 nets held as
    fixed wiring (1021721 shapes), in 27 s
  [INFO DRT-0157] Number of guides:     5659
  [INFO DRT-0199]   Number of violations = 501.
  [INFO DRT-0199]   Number of violations = 70.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 0.
  eco_route: 270 nets routed with 0 violations, in 1252 s
  eco: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 2.2 ps
  eco: after the round 0 setup and 0 hold endpoints below 0 ps, 0 slew or capacitance misses

(``RSZ-0062`` refers to the round's own 5 ps target: two endpoints stayed between 0 and 5 ps.) The router read
5,659 guides, against 534,901 when it rerouted the block, and held 12.3 GB at its peak, against 25 GB. The nets
held as fixed wiring are equal in text to ``6_final``'s: 58,391 of 58,391.

.. list-table:: The round's view, SPEF read once per corner (ps)
   :header-rows: 1

   * - Figure
     - ``6_final``
     - ``7_eco``
   * - Worst setup, SS
     - -4.0 (``partial_real[29]``)
     - +0.4 (``partial_real[30]``)
   * - Worst hold, FF
     - -2.4 (``u_stbc.tag_last_partner_reg/SI``)
     - +2.2 (``u_pipe.u_xbar.sts[74]_reg/D``)
   * - Slew and capacitance misses (``scan_mode`` free)
     - 12, worst 468.5 ps at a clock-gate test enable
     - 0

The add stage's worst endpoint moved from ``partial_real[29]`` at -4.0 ps to ``partial_real[30]`` at +0.4 ps.
``partial_real[30]`` stood at +1.4 ps before the round, one of the four endpoints under the round's 5 ps target,
and the sizing did not lift it (``RSZ-0062``). After the reroute its worst path starts at
``u_pipe.u_adder.lane[3].use_first_reg`` in place of ``lane[2].use_second_reg``.

Sign-off of that first ``7_eco`` (``make signoff THREADS=8 SIGNOFF_FLAGS="-j 4 --record"`` in the clean run's
checkout at ``704ff7d``, stopped after 7,222 s before the faults check finished, so no report and no record were
written)::

  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    5 of 5 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row smap:electrical: remove the row
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row smap:slack: remove the row
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  FAIL  routing      5 of 6 items passed
          fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt
  PASS  bench        16 of 16 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed

Every slack and electrical item passed: the two failures there are the pending rows of ``6_final``'s misses, which
must now go. The hand-off views of that layout passed ``python3 checks/views.py build/smap/handoff`` (69 passed,
0 failed).

Check passes on the clean run
-----------------------------

Commit ``b6c5c96`` added the check and the further passes. On the clean run's checkout (``make eco handoff
THREADS=8``) the passes went::

  eco_route: pass 1, 270 nets routed with 0 violations, 56 boxes to check, in 1452 s
  eco_check: pass 1, 56 tiles, 495 markers, 10 on routed nets, 10 nets to route again
  eco_route: pass 2, 10 nets routed with 0 violations, 15 boxes to check, in 401 s
  eco_check: pass 2, 15 tiles, 161 markers, 6 on routed nets, 5 nets to route again
  eco_route: pass 3, 5 nets routed with 0 violations, 7 boxes to check, in 192 s
  eco_check: pass 3, 7 tiles, 64 markers, 4 on routed nets, 1 nets to route again

The markers of pass 3 were all on ``net5781`` alone (one metal spacing and three end-of-line keep-out markers),
in the tile whose edge runs 1.5 um from them, and the same markers came back in every pass. With a box that held
that place well inside it, the checker reported none of them. Such single-net markers are the checker's false
markers, and the router keeps every rule within one net and between the nets that it routes, so commit
``15af985`` counts only markers between a routed and a held net. On pass 2's layout that leaves the two corner
spacing markers and drops the rest. The clean run's checkout was stopped in its fourth pass, and the release run
below took the ECO round from ``15af985``.

Release run
-----------

A fresh clone of ``704ff7d`` in an empty build folder under /var/cache ran ``make signoff THREADS=8
SIGNOFF_FLAGS="-j 4 --release"``. It took the later commits ``b6c5c96`` and ``15af985``, which changed only the ECO
round's scripts, the Makefile's list of the round's inputs and documents, before its ECO round began. Its stages
repeated the clean run's figures exactly (route iterations 14,910 and 2,458 violations; ``route: setup WNS -4.0 ps,
TNS -4.0 ps, hold WNS -5.2 ps``; the same misses before the round). Stage times, on a machine shared with the clean
run's trials and CI:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid, scan, global placement, stitching, repair, detailed placement
     - 1,594
   * - clock tree
     - 697
   * - route
     - 9,671
   * - final
     - 465
   * - ECO round
     - 3,148
   * - hand-off views (four sessions)
     - about 500

The ECO round::

  eco: 49 cells added, 62 cells new, swapped or moved, 137 nets to route again
  eco_route: pass 1, 270 nets routed with 0 violations, 56 boxes to check, in 1246 s
  eco_check: pass 1, 56 tiles, 495 markers, 6 between a routed and a held net, 10 nets to route again
  eco_route: pass 2, 10 nets routed with 0 violations, 15 boxes to check, in 332 s
  eco_check: pass 2, 15 tiles, 161 markers, 2 between a routed and a held net, 4 nets to route again
  eco_route: pass 3, 4 nets routed with 0 violations, 6 boxes to check, in 124 s
  eco_check: pass 3, 6 tiles, 43 markers, 0 between a routed and a held net, 0 nets to route again
  eco: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 2.2 ps
  eco: after the round 0 setup and 0 hold endpoints below 0 ps, 0 slew or capacitance misses

(Pass 1's six markers are the five of sign-off and the same corner spacing seen from two tiles.) 277 nets were
routed again in all; the other 58,384 nets' DEF entries equal ``6_final``'s.

The run was stopped when its sign-off began, so that the views could be committed first. A ``make views`` in that
build then started the ECO round again, because the Makefile's list of the round's inputs had grown by
``eco_check.tcl`` after the round had run with it, which rewrote the round's stamp; it was stopped before the
round's last session, and ``7_eco`` and the hand-off views are those of the run above. The views were copied into
``views/`` by hand (what ``make views`` does) and committed in ``6478e00``. A further ``make`` in that build folder
would run the round again.

On that build, at ``6478e00``:

- ``python3 checks/views.py views``: 69 passed, 0 failed (the committed views equal the built ones).
- ``checks/stage_slack.tcl`` on ``7_eco``: multiply 9.2, add 0.4, rotate 72.6, round 44.8 ps, all within 0 to
  150 ps.
- ``signoff run signoff/smap.toml --only routing,rebuilt -j 2 --out build/so_routing``: ``PASS rebuilt 5 of 5
  items passed``, ``PASS routing 6 of 6 items passed`` (902 s): no router marker, no open, short or wire outside
  the die.
- ``signoff run signoff/smap.toml --only slack,electrical -j 4 --out build/so_slack``: ``PASS electrical 13 of 13
  items passed``, ``PASS slack 36 of 36 items passed``. Setup at SS +0.44 ps (func, ``partial_real[30]``),
  +622.9 ps (shift); at TT +155.3 and +734.0 ps; at FF +205.6 and +794.6 ps. Hold +14.3 ps at SS, +9.2 ps at TT
  and +2.2 ps at FF (``u_pipe.u_xbar.sts[74]_reg/D``), equal in both modes. These equal the round's own view.

What was not run
----------------

- The whole sign-off and the ``--release`` run on the release build: the session ended first. The whole sign-off
  of the first ``7_eco`` (above) is the latest one, and the release layout differs from it only in the nets that
  passes 2 and 3 routed again (10 and 4).
- ``checks/run_all.sh`` as a whole on the release build; its stage slack and views checks were run alone.
- The route stage's repair of the ``scan_mode`` tree, a second ECO round on ``7_eco``, and a chain order that
  follows the clock gates.
