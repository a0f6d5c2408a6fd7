Runs
====

One row for each run of the flow that decided something. Setup is at SS and hold at FF, in ps, from the stage's own
report (ideal clocks before the tree, estimated parasitics before routing). Area is standard-cell area without the
macros. The record column names the file in this folder that tells the story of the run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES``
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cells
     - Record
   * - trial synthesis sweep
     - 3, 4, 5, 6
     - synthesis
     -
     -
     -
     -
     -
     - 38,356 to 59,809
     - ``01_lane_count.rst``
   * - first placement, hard channel blockages
     - 4
     - global placement (DPL-0036)
     -
     -
     -
     -
     -
     - 41,220
     - ``02_channel_blockage.rst``
   * - first placement, soft channel blockages
     - 4
     - detailed placement
     - +27.2
     - 0
     - -10.5
     -
     -
     - 41,112
     - ``02_channel_blockage.rst``
   * - placement
     - 5
     - detailed placement
     - +1.3
     - 0
     - -10.9
     -
     -
     - 48,403
     - ``03_placement.rst``
   * - clock tree A, macros on register leaves
     - 5
     - clock tree (slew check failed)
     - +0.1
     - 0
     - +8.6
     -
     -
     - 48,403 placed, 7,449 hold buffers added
     - ``04_clock_tree.rst``
   * - clock tree B, macros on their own branch
     - 5
     - clock tree (slew check failed)
     - +0.8
     - 0
     - +8.9
     -
     -
     - 48,403 placed, 4,978 hold buffers added
     - ``04_clock_tree.rst``
   * - clock tree E, far sinks repeated by group
     - 5
     - clock tree
     - -19.3
     - -19.3
     - +8.8
     -
     -
     - 48,403 placed, 4,975 hold buffers added
     - ``04_clock_tree.rst``
   * - global route and repair
     - 5
     - global route
     - -6.2
     - -6.2
     - +9.7
     - 0
     -
     - 54,603 movable cells
     - ``05_route.rst``
   * - detailed route
     - 5
     - detailed route
     - -3.0
     - -3.0
     - -6.7
     - 0
     - 0
     - 54,603 movable cells
     - ``05_route.rst``
   * - first sign-off, routed
     - 5
     - GDS, sign-off groups
     - -3.0
     - -3.0
     - -3.1
     - 0
     - 0
     - cell area 7,669 um2
     - ``06_first_signoff.rst``
   * - second pass, ripple final adders
     - 5
     - clock tree, stopped
     - -88.7
     - -1262.3
     - +7.3
     -
     -
     - 48,251 synthesized (repair -47.2 ps)
     - ``07_second_pass.rst``
   * - second pass, Kogge-Stone final adders
     - 5
     - detailed placement
     - +8.0
     - 0.0
     - -11.5
     -
     -
     - 48,664 placed, 4.3% SLVT
     - ``07_second_pass.rst``
   * - second pass, clock tree, repeaters beside the leaf buffers
     - 5
     - clock tree
     - +0.2
     - 0.0
     - +8.1
     -
     -
     - clock slew 56.2 ps at TT
     - ``07_second_pass.rst``
   * - second pass, repeaters beside the leaf buffers
     - 5
     - global route, stopped in detailed route
     - -25.9
     - -1481.8
     - +9.6
     - 0
     -
     - repeater-fed registers 40 to 115 ps after the mean
     - ``07_second_pass.rst``
   * - second pass, late port registers moved up a level
     - 5
     - global route
     - +11.3
     - 0.0
     - +9.8
     - 0
     -
     - 117 port registers moved
     - ``07_second_pass.rst``
   * - second pass, detailed route
     - 5
     - detailed route
     - +8.5
     - 0.0
     - -5.5 (with the SRAM margin)
     - 0
     - 0
     - 55,842 signal nets
     - ``07_second_pass.rst``
   * - second sign-off, release layout 7_eco
     - 5
     - GDS, whole sign-off
     - +8.5
     - 0.0
     - +0.3
     - 0
     - 0
     - cell area 7,776 um2
     - ``07_second_pass.rst``
   * - base run from an empty build, 8 threads
     - 5
     - 6_final, sign-off slack on 6_final
     - +13.2
     - 0.0
     - +1.8
     - 0
     - 0
     - 4,921 hold buffers
     - ``08_closure.rst``
   * - clean run, clock tree without leaf balancing
     - 5
     - clock tree (stopped)
     - +0.3
     - 0.0
     - +8.5
     -
     -
     - 9,973 hold buffers
     - ``08_closure.rst``
   * - clean run, leaf balancing, detailed route
     - 5
     - 6_final
     - -4.0
     - -4.0
     - -5.2 (with the SRAM margin)
     - 0
     - 0
     - 708 balancing and 6,141 hold buffers
     - ``08_closure.rst``
   * - clean run, whole sign-off on 6_final
     - 5
     - GDS, whole sign-off
     - -4.0
     - -4.0
     - -2.4
     - 0
     - 0
     - cell area 7,983 um2
     - ``08_closure.rst``
   * - clean run, ECO round
     - 5
     - detailed route of the ECO (not finished)
     -
     -
     -
     -
     - 1,271 after two iterations
     - 49 cells added
     - ``08_closure.rst``
   * - clean run, ECO round routing only the changed nets (``704ff7d``)
     - 5
     - 7_eco, hand-off views
     - +0.4
     - 0.0
     - +2.2
     - 0
     - 0 in the router's view; 5 corner spacing markers in sign-off's routing check
     - 49 cells added, 270 nets routed again
     - ``09_routed_eco.rst``
   * - clean run, whole sign-off on that 7_eco (stopped before faults)
     - 5
     - GDS, sign-off without faults
     - every slack item passed
     -
     - every slack item passed
     - 0
     - 5 (routing check)
     - views check 69 of 69
     - ``09_routed_eco.rst``
   * - clean run, ECO round with checked passes (``b6c5c96``)
     - 5
     - 7_eco pass 4 (stopped)
     -
     -
     -
     -
     - false single-net markers on one net in every pass
     - 270, 10, 5 nets routed in passes 1 to 3
     - ``09_routed_eco.rst``
   * - release run, fresh clone, ``make signoff`` to the hand-off views (``15af985`` for the ECO round)
     - 5
     - 7_eco, hand-off views, sign-off's slack, electrical, routing and rebuilt checks alone
     - +0.4
     - 0.0
     - +2.2
     - 0
     - 0 after 3 passes; sign-off's routing check 6 of 6
     - 277 nets routed again, 49 cells added
     - ``09_routed_eco.rst``
   * - release run of version 1.0, fresh clone of ``de83a3b``, ``make signoff`` with ``--release --record``
     - 5
     - 7_eco, hand-off views, whole sign-off (SIGNOFF PASS), own checks
     - +0.44
     - 0.0
     - +2.2
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 49 cells added in the ECO round, 277 nets routed again
     - ``10_release.rst``
   * - 1.0 clock tree read on the release build (no stage run)
     - 5
     - 7_eco, read only
     -
     -
     -
     -
     -
     - 958 tree cells, 708 balancing buffers, 6,728 hold buffers
     - ``11_clock_tree_study.rst``
   * - x1, clones of the clock gates (32 within 20 um), gated trees skipped by name
     - 5
     - clock tree
     -
     -
     -
     -
     -
     - 329 clones, 262 of 440 gated nets skipped
     - ``12_clock_gates.rst``
   * - x2, groups of 32 within 20 um
     - 5
     - clock tree
     - +0.4
     -
     -
     -
     -
     - 354 gates, 292 balancing and 2,400 hold buffers
     - ``12_clock_gates.rst``
   * - x3, groups of 24 within 15 um
     - 5
     - clock tree
     - +0.1
     -
     -
     -
     -
     - 496 gates, 277 balancing and 1,985 hold buffers
     - ``12_clock_gates.rst``
   * - x4, groups of 32 within 20 um, no leaf balancing
     - 5
     - clock tree
     - -0.8
     -
     -
     -
     -
     - 354 gates, 2,850 hold buffers
     - ``12_clock_gates.rst``
   * - x5, x3 with leaf buffers for the free-running registers
     - 5
     - clock tree
     - -8.9
     -
     -
     -
     -
     - 2,355 hold buffers
     - ``12_clock_gates.rst``
   * - first clean run of the new flow, fresh clone of ``e434ecc``
     - 5
     - clock tree (slew check failed, 63 pins over 60 ps)
     - +0.4
     -
     - +8.4
     -
     -
     - 374 clones, 199 balancing and 2,336 hold buffers
     - ``12_clock_gates.rst``
   * - x6, groups cut down to 2 registers
     - 5
     - clock tree (4 pins over 60 ps)
     -
     -
     -
     -
     -
     - 449 clones, 330 balancing and 2,043 hold buffers
     - ``12_clock_gates.rst``
   * - x7, groups cut down to 4 registers
     - 5
     - clock tree (30 pins over 60 ps)
     -
     -
     -
     -
     -
     -
     - ``12_clock_gates.rst``
   * - x8, single-register groups, SRAM clock buffers, port registers moved only near the driver
     - 5
     - none: the run was cut off when its machine was replaced, before the clock tree
     -
     -
     -
     -
     -
     -
     - ``12_clock_gates.rst``
   * - first run of the three fixes, fresh clone of ``1ec752f``
     - 5
     - route stage (stopped: port registers 62.4 ps from their mean at the tree stage)
     - +1.0
     - 0.0
     - +11.6
     -
     -
     - 578 clock gates, 354 balancing buffers
     - ``12_clock_gates.rst``
   * - x9, SRAM clock buffers before the balancing, repeaters moved up for late port registers (``1407812``)
     - 5
     - clock tree
     - +1.0
     - 0.0
     - +10.9
     -
     -
     - 388 balancing and 2,482 hold buffers, port registers within 18.7 ps
     - ``12_clock_gates.rst``
   * - first whole run of the new flow, fresh clone of ``1407812``, ``make signoff`` with ``--release``
     - 5
     - 7_eco, hand-off views, whole sign-off (FAIL: structure, rebuilt), own checks (scan flush failed)
     - +10.6
     - 0.0
     - +7.1
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 2,562 hold buffers, 388 balancing buffers, 7,569.8 um2
     - ``13_release_1_1.rst``
   * - 1.1 first release run, fresh clone of ``cb52119``, ``make signoff`` with ``--release``
     - 5
     - 7_eco, hand-off views, whole sign-off (FAIL: rebuilt and record, which hold 1.0's views and figures), own checks 8 of 8
     - +2.4
     - 0.0
     - +4.1
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 2,644 hold buffers, 388 balancing buffers, 7,575.2 um2; hold target of +5 ps missed
     - ``13_release_1_1.rst``
   * - x11, the release run's ECO round again with a hold margin of 9 ps
     - 5
     - 7_eco, sign-off's slack and electrical checks alone
     - +2.5
     - 0.0
     - +9.0
     -
     - 0 after 3 checked passes (router's checker)
     - 40 hold buffers added, 176 nets routed again
     - ``13_release_1_1.rst``
   * - x12, x11 repeated with the committed ECO scripts (``048d9f0``)
     - 5
     - 7_eco, sign-off's slack and electrical checks alone
     - +2.5
     - 0.0
     - +9.0
     -
     - 0 after 3 checked passes (router's checker)
     - the same 40 hold buffers and 176 nets as x11
     - ``13_release_1_1.rst``
   * - 1.1 second release run, fresh clone of ``814bf63`` (ECO hold margin 9 ps), ``make signoff`` with ``--release``; views and record committed in ``8f25342``, then the same build again
     - 5
     - 7_eco, hand-off views, whole sign-off (SIGNOFF PASS with --release, 31 passed), own checks 8 of 8
     - +2.5
     - 0.0
     - +9.0
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 2,684 hold buffers, 388 balancing buffers, 7,578.1 um2; every 1.1 target met
     - ``13_release_1_1.rst``
   * - 1.1 confirmation run, fresh clone of ``8f25342``, one ``make signoff`` with ``--release``
     - 5
     - 7_eco, hand-off views, whole sign-off (SIGNOFF PASS with --release, 31 passed), own checks 8 of 8
     - +2.5
     - 0.0
     - +9.0
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - ``7_eco.def`` and every sign-off figure equal to the second release run's
     - ``13_release_1_1.rst``
   * - clip-status ECO on the rebuilt 1.1 ``7_eco`` (version 1.2, first whole run)
     - 5
     - ECO layout, ``SIGNOFF PASS smap_clip``
     - +2.6
     - 0
     - +7.7
     -
     - 0
     - 88 added
     - ``14_clip_eco.rst``
   * - 1.2 release run, fresh clone of ``db55272``, ``make signoff`` with ``--release``: 1.1 and the clip-status ECO from an empty build
     - 5
     - 1.1 ``7_eco`` and the ECO layout, both sign-offs (PASS, ``lock`` not applicable outside the project's place), own checks 8 of 8 on each
     - +2.6
     - 0
     - +7.7
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 88 added, 311 nets rerouted, ECO 2,753 s; figures equal to the first ECO run's
     - ``15_release_1_2.rst``
   * - the same build beside the locked limits at ``f4fe23b``, ``make signoff`` with ``--release``, no stage redone
     - 5
     - both sign-offs with ``lock`` compared
     - +2.6
     - 0
     - +7.7
     -
     - 0
     - the 1.2 verdicts; then ``--record`` runs of both names, ``runs/signoff.csv`` unchanged
     - ``15_release_1_2.rst``
   * - 1.2 confirmation run, fresh clone of ``f4fe23b`` beside the locked limits, ``make signoff`` with ``--release``
     - 5
     - killed in detailed routing (out of memory beside two sign-offs)
     - +1.0 (cts)
     - 0
     - +10.9 (cts)
     - 0
     -
     - stage lines equal to the release run's up to the tree
     - ``15_release_1_2.rst``
   * - 1.3 tree attempts on the main build (first tree stopped on a script error; clock slew 82.6 and 85.3 ps at TT; a repeater guard reverted; SRAM gates two or three levels up rejected)
     - 5
     - 5_cts
     - +3.6
     - 0
     - +11.8
     -
     -
     - 314 balancing buffers, port registers within 23.1 ps, clock slew 45.3 ps at TT in the kept tree
     - ``16_layout_1_3.rst``
   * - 1.3 first route, main build
     - 5
     - detailed route, ended when the machine stopped
     - +6.9 (global route, after repair)
     - 0
     - +12.0
     - 0
     -
     -
     - ``16_layout_1_3.rst``
   * - 1.3 whole run on the main build, ``cb8df6b``, ``make handoff`` from an empty build; ``--only power,ir`` sign-off
     - 5
     - 7_eco, hand-off views (committed in ``436fb73``), power and ir (PASS, 2 of 2)
     - +15.6
     - 0
     - +8.5 (ECO view)
     - 0
     - 0 (route stage)
     - 2,662 hold buffers, 314 balancing buffers, 7,667.7 um2; 53.885 mW, drop 1.68% on each rail
     - ``16_layout_1_3.rst``
   * - 1.3 first release run, fresh clone of ``436fb73`` beside the locked limits, ``make signoff`` with ``--release``
     - 5
     - 7_eco, hand-off views, whole sign-off (FAIL: only ``record``, on the moved figures; 30 passed), own checks 10 of 10; then ``--record`` on the same build (PASS, 30 passed)
     - +15.6
     - 0
     - +8.5
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 53.885 mW, macros' Liberty part 0.945 mW, drop 1.68% on each rail
     - ``16_layout_1_3.rst``
   * - 1.3 release run, fresh clone of ``6090d06`` beside the locked limits, ``make signoff`` with ``--release``
     - 5
     - 7_eco, hand-off views, whole sign-off (SIGNOFF PASS with --release, 31 passed), own checks 10 of 10
     - +15.6
     - 0
     - +8.5
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - layout and figures equal to the first release run's; 2,662 hold buffers; every 1.3 target met
     - ``16_layout_1_3.rst``
   * - 1.4 whole run on the main build (RTL of ``870fd97``), ``make signoff`` with ``--record`` from an empty build
     - 5
     - 7_eco, hand-off views (committed in ``1b8e5d3``), whole sign-off (FAIL: only ``rebuilt``, on 1.3's committed views; 29 passed), own checks 11 of 11
     - +7.1
     - 0
     - +9.3
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - 49,361 synthesized, 2,222 hold buffers, 7,508.4 um2; 53.785 mW, drop 1.71% and 1.68%
     - ``17_release_1_4.rst``
   * - 1.4 release run, fresh clone of ``1b8e5d3`` beside the locked limits, ``make signoff`` with ``--release``
     - 5
     - 7_eco, hand-off views, whole sign-off (SIGNOFF PASS with --release, 31 passed), own checks 11 of 11
     - +7.1
     - 0
     - +9.3
     - 0
     - 0 (sign-off's drc, lvs and routing)
     - layout and figures equal to the main build's; every 1.4 target met
     - ``17_release_1_4.rst``
