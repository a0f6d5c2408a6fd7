Release 1.0: a clean ``make signoff`` from ``de83a3b``
======================================================

This record covers the run that signs the block off and that every figure of release 1.0 comes from.

- A fresh clone of commit ``de83a3b``, with ``build/`` an empty link to a new folder under /var/cache, ran
  ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 4 --release --record"``: synthesis to ``7_eco``, the hand-off views
  and ``checks/run_all.sh`` (7 passed, 0 failed). No stage was taken from another build, no commit was pulled
  while the stages ran, and only the preliminary run and the DRC draws below shared the machine. Its sign-off step stopped at once
  with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, since the
  command takes ``--release`` and ``--record`` only in separate runs, and ``make`` still ended with 0. Commit
  ``ce14e20`` makes the target fail in that case: the same flags then gave ``make: *** [Makefile:116: signoff]
  Error 1`` after the own checks.
- In the same build, ``signoff run signoff/smap.toml -j 12 --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions,goals`` (the checks that carry recorded figures)
  wrote ``runs/signoff.csv``, committed in ``cfb377b``.
- The clone then took ``cfb377b``, which changes no input of any stage (the Makefile's sign-off recipe, the record,
  the layout picture and documents), and ran ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"``. Make
  redid no stage, so the sign-off judged the layout built from the fresh clone.
- Before these, ``signoff run signoff/smap.toml -j 4 --release`` ran in the release build of
  ``runs/09_routed_eco.rst`` (checked out at ``de83a3b``), on its ``7_eco``, which that build's ECO round made with
  the same scripts. It is listed at the end as the preliminary run.

Stages
------

Every stage repeated the release build's figures of ``runs/09_routed_eco.rst`` exactly, the router's violation
counts included (14,910, 2,458, 1,647, 57, 4, 4, 0 over its iterations)::

  global_place: setup WNS -5.9 ps, TNS -7.6 ps, hold WNS -13.1 ps
  stitch: setup WNS -12.1 ps, TNS -21.4 ps, hold WNS -13.1 ps
  repair: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -11.1 ps
  place: setup WNS -0.9 ps, TNS -0.9 ps, hold WNS -11.1 ps
  cts: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 9.0 ps
  clock_slew: 6869 clock pins, worst 57.0 ps at tt, 0 over 60 ps
  global_route: setup WNS -44.3 ps, TNS -663.2 ps, hold WNS -1.0 ps
  global_repair: setup WNS -0.9 ps, TNS -0.9 ps, hold WNS 9.6 ps
  route: setup WNS -4.0 ps, TNS -4.0 ps, hold WNS -5.2 ps
  final: setup WNS -4.0 ps, TNS -4.0 ps, hold WNS -5.2 ps
  clock_slew: 6869 clock pins, worst 44.5 ps at tt, 0 over 60 ps

The stages' own figures read the SPEF once for both corners (``runs/08_closure.rst``); the ECO round reads it once
per corner, as sign-off does, which moves hold at FF from -5.2 to -2.4 ps.

The ECO round
-------------

The round mended the misses of ``6_final`` as in the release build, with the same cells and nets, and settled
after three passes (3,350 s in all)::

  eco_before: setup WNS -4.0 ps, TNS -4.0 ps, hold WNS -2.4 ps
  eco: -4.0 ps setup, -2.4 ps hold; 1 setup and 4 hold endpoints below 0 ps, 12 slew or capacitance misses
  eco: 12 pins of net6784 over their limits moved behind a buffer at (88.3, 128.6) um
  [INFO RSZ-0032] Inserted 48 hold buffers.
  [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
  eco: 49 cells added, 62 cells new, swapped or moved, 137 nets to route again
  eco_route: pass 1, 270 nets routed with 0 violations, 56 boxes to check, in 1220 s
  eco_check: pass 1, 56 tiles, 495 markers, 6 between a routed and a held net, 10 nets to route again
  eco_route: pass 2, 10 nets routed with 0 violations, 15 boxes to check, in 398 s
  eco_check: pass 2, 15 tiles, 161 markers, 2 between a routed and a held net, 4 nets to route again
  eco_route: pass 3, 4 nets routed with 0 violations, 6 boxes to check
  eco_check: pass 3, 6 tiles, 43 markers, 0 between a routed and a held net, 0 nets to route again
  eco: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 2.2 ps
  eco: after the round 0 setup and 0 hold endpoints below 0 ps, 0 slew or capacitance misses

(``RSZ-0062``, which the round also printed, refers to its own 5 ps setup target.) The ``7_eco`` DEF and netlist
are equal in text to those of the preliminary run's build (a ``diff`` of the DEF without its header, and ``cmp`` of
the netlists).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 356
   * - floorplan, power grid, scan flops
     - 194
   * - global placement
     - 776
   * - chain stitching, repair, detailed placement
     - 282
   * - clock tree (with its slew check)
     - 667
   * - route (global and detailed)
     - 8,392
   * - final (fill, database, GDS, slew check)
     - 539
   * - ECO round (three passes), its GDS and slew check
     - 3,497
   * - hand-off views (Liberty at SS and FF, SDC of each mode)
     - 458
   * - total, synthesis to the hand-off views
     - 15,161
   * - own checks (``checks/run_all.sh``)
     - about 360
   * - sign-off, ``--record --only`` (nine checks, ``-j 12``)
     - 862
   * - sign-off, ``--release`` (``-j 12``)
     - about 1,790

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --release"`` at ``cfb377b`` (the first line of its log is the
signoff command, so no stage ran again)::

  signoff 1.6d: smap (block, asap7)
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       22 of 22 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels
  signoff exit 0

``signoff/pending`` is empty. Every figure of the report equals the preliminary run's (below), the bench's
simulation time aside.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +0.44 (``partial_real[30]``, add stage)
     - +14.3 (``scan_in[9]`` to a scan input)
   * - func
     - TT
     - +155.3 (``sld_valid`` to ``sld_ready_reg``)
     - +9.2 (``u_pipe.u_xbar.sts[74]_reg/D``)
   * - func
     - FF
     - +205.6
     - +2.2 (``u_pipe.u_xbar.sts[74]_reg/D``)
   * - shift
     - SS
     - +622.9
     - +14.3
   * - shift
     - TT
     - +734.0
     - +9.2
   * - shift
     - FF
     - +794.6
     - +2.2

Other figures of the report:

- Static IR drop at SS: VDD 2.251% (14.2 mV), VSS 2.504% (15.8 mV), both worst at the steering macro
  ``u_steer.gen_row[3].u_ram`` (estimates: the SRAM power is the specification's figure).
- Power at SS over the workload's traffic window: 70.88 mW, of it 51.01 mW in the SRAMs (estimate), 3.27 mW in the
  clock tree and 1.62 mW leakage.
- Clocks: mean arrival at the registers at SS 378.4 ps (``clk``) and 267.3 ps (``cfg_clk``); clock slew 44.5 ps at TT; worst port
  register skew 28.4 ps of 50 (``clk``, SS).
- Slew and capacitance: worst 308.1 ps of 320 (``_85537_/A2`` at FF) and 10.0 fF of 23.0.
- Cells: 45,666 without buffers and ties (49,750 synthesized), 7,986.5 um2 of standard-cell area, 370,470 um of
  wire.
- Bench: 12 runs, latency 10 cycles in every mode, 249.2 Mtones/s; coverage 99.8% of lines, 98.5% of branches;
  mutants 30 of 30 and 20 of 20; faults 22 of 22; gate-level simulation 24 of 24.

Own checks
----------

``checks/run_all.sh build/smap``, which ``make signoff`` runs after sign-off (the same figures in each of its three
runs in this build)::

  PASS floorplan: every item passed on build/smap/place.odb
  PASS xprop: no output is X or Z after both resets at LANES 5
  PASS reset_sync: rtl/smap_reset_sync.v changes its outputs only at clock edges, ready reset one edge ahead (84 pulses)
  PASS scan_flush: 16 chains, longest 451 flops (build/smap/7_eco.v)
  PASS stage_slack: all 4 stages within 0 to 150 ps
  PASS vt_mix: SLVT is 4.0 % of the logic cells (2.7 % with taps, fill and decaps), limit 32.0 %
  PASS views: 69 passed, 0 failed on build/smap/handoff
  7 passed, 0 failed

The stage slacks, at SS with ``7_eco.spef`` and propagated clocks::

  PASS multiply: worst setup slack 9.2 ps over 590 registers, from u_pipe.lane[1].u_lane.x_q[4]_reg/QN to u_pipe.lane[1].u_lane.real_sum[20]_reg/D
  PASS add: worst setup slack 0.4 ps over 100 registers, from u_pipe.u_adder.lane[3].use_first_reg/QN to u_pipe.u_adder.with_partial.partial_real[30]_reg/D
  PASS rotate: worst setup slack 72.6 ps over 132 registers, from u_pipe.rotator[0].u_rotator.u_multiply.digit[4].imag_first[20]_reg/QN to u_pipe.rotator[0].u_rotator.real_sum[21]_reg/D
  PASS round: worst setup slack 44.8 ps over 168 registers, from u_pipe.rotator[0].u_rotator.real_sum[2]_reg/QN to tout_data[72]_reg/D

A layout picture of ``7_eco`` (``make picture``) replaces that of ``6_final`` in ``doc/layout.png``.

Further DRC draws
-----------------

The DRC check runs the deck on a draw of 82 of the die's 408 windows of 10 um. Three more draws ran on the
preliminary run's ``7_eco``, whose DEF and netlist equal the clean run's (``signoff run signoff/smap.toml --only
drc --seed N``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in the rules that stock blocks break too (not judged)
   * - sign-off's own (no seed)
     - 0 violations, 3 of 3 items passed
     - 25,728 in 16 rules
   * - ``--seed 2``
     - ``PASS drc 3 of 3 items passed``
     - 27,374 in 16 rules
   * - ``--seed 3``
     - ``PASS drc 3 of 3 items passed``
     - 26,198 in 16 rules
   * - ``--seed 4``
     - ``PASS drc 3 of 3 items passed``
     - 26,775 in 17 rules

The draws may overlap, and their union was not counted, so this is not a DRC of the whole die.

Preliminary run
---------------

``signoff run signoff/smap.toml -j 4 --release --out ...`` in the release build of ``runs/09_routed_eco.rst``,
checked out at ``de83a3b``, on its ``7_eco``, ended ``SIGNOFF PASS smap: 31 passed; not applicable: frozen,
antenna, levels`` in about 70 minutes, with every figure equal to the clean run's above. That build's ECO stamp is
stale (``runs/09_routed_eco.rst``), so it counts only as a preview; the clean run is the release run.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``cfb377b`` with an empty HOME gave ``8 passed, 0 failed`` in 1,077 s. The commit
that declares version 1.0 after it changes only documents.

What was not run
----------------

- A DRC of every window: sign-off's draw and the three further draws cover at most 328 of the 408 windows, and
  their overlap was not counted.
- A chip-level timing run with the block's netlist and SPEF, which may read hold inside the block a few ps worse
  than the block alone; the block keeps +2.2 ps at FF.
- A second ECO round on ``7_eco``, the route stage's repair of the ``scan_mode`` tree, and a chain order that
  follows the clock gates.
- The power of the hold buffers before the leaf balancing: the build of ``runs/08_closure.rst`` with 9,973 of them
  was not carried to a routed layout. In ``7_eco`` the 6,728 hold buffers (6,141 inserted after the tree, 539 in the route stage's
  repair, 48 in the ECO round; all BUFx2) draw 0.43 mW of the
  70.88 mW, by sign-off's per-instance power table of the record run.
