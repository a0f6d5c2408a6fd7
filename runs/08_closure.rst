Closure: clean build, hold buffers, parasitics of the ECO round
===============================================================

This record covers three runs from empty build folders at 8 threads and the trials made on them.

- The base run built commit ``a733dbc`` (the layout of the second pass, before the changes below) from synthesis
  to ``6_final`` with ``make THREADS=8 eco``, in 2 h 30 min.
- The clean run built the release layout from a fresh clone. It started at commit ``5221e88`` (``make place``),
  restarted at the clock tree on ``12015fe`` once the leaf balancing below was in, and took the later commits for
  the ECO round, the hand-off views and the checks. No stage input changed under a stage that had already run, and
  no stage was taken from another build.
- Side runs of the clock tree stage on copies of the clean run's ``place.odb`` at 4 threads.

Hold buffers
------------

``flow/scripts/hold_buffers.tcl`` follows each hold buffer to the pins that it finally drives and counts it once by
the kind of its first load.

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers
     - SRAM inputs
     - Scan inputs
     - Flop data inputs
     - Other logic
   * - base run (second pass RTL, 25 ps more at the SRAM clock pins)
     - 4,921
     - 386
     - 2,426
     - 551
     - 1,558
   * - clean run, 8 ps at the SRAM clock pins, no balancing
     - 9,973
     - 171
     - 4,521
     - 2,190
     - 3,091
   * - clean run, 8 ps, leaf balancing (release)
     - 6,141
     - 91
     - 3,679
     - 621
     - 1,750

Before repair, on the base run's tree, the hold endpoints below the flow's 10 ps target were 1,508 scan inputs,
498 flop data inputs and 541 SRAM inputs (fast corner, ``add_macro_hold_margin`` applied). The SRAM inputs asked for
35 ps in all (10 ps margin and 25 ps at the SRAM clock pins), against a loss of up to 16 ps from global route to the
routed layout, so the extra uncertainty at the SRAM clock pins went down to 8 ps. That took the buffers at SRAM
inputs from 386 to 91.

The scan inputs are the largest share. Their hops from one flop to the next in a chain mostly lie within 20 ps of
zero skew, but a flop's inverting output reaches the next scan input in about 30 ps at FF, against a hold time of
4 to 7 ps, 8 ps of uncertainty and the 10 ps margin, so a hop needs a buffer wherever its capture clock is late by a
few ps. On the clean run's netlist (the steering store's spare register added 139 flops) the tree came out
differently: the ``clk`` registers arrived in two groups, one near 425 ps and one near 500 ps at SS, and about 800
scan hops crossed between them with 60 to 100 ps of skew. The count doubled. Each clock gate gets a subtree of its
own from the tree builder, and those subtrees were 6 to 12 buffers deep::

  1081 late  depth 8  BUFx12>BUFx12>BUFx12>BUFx8>ICG>BUFx12>BUFx12>BUFx12
   923 early depth 7  BUFx12>BUFx12>BUFx8>ICG>BUFx12>BUFx12>BUFx8
   888 late  depth 9  BUFx12>BUFx12>BUFx12>BUFx8>BUFx4>ICG>BUFx12>BUFx12>BUFx8

The clock tree stage now balances the leaves before the repair. A leaf buffer whose registers arrive more than
20 ps before the arrival that nine tenths of its clock's leaves reach gets up to three BUFx4 in front of its input::

  cts: balancing pass 0, targets clk 483.5 ps and cfg_clk 309.7 ps, 377 leaves delayed
  cts: balancing pass 1, targets clk 483.5 ps and cfg_clk 309.7 ps, 13 leaves delayed
  cts: 708 balancing buffers in front of 391 leaf buffers
  [INFO RSZ-0032] Inserted 6141 hold buffers.
  cts: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 9.0 ps

A first try recomputed the target after each pass, and the target climbed (483.5 then 515.3 ps) as the delayed
leaves moved the upper tenth. The target is now fixed from the first pass.

The release layout has 6,141 hold buffers and 708 balancing buffers, against 4,921 hold buffers on the base run.
The base run's tree was the better one by chance of the netlist, and the cause that remains is the scan chain
order, which joins registers behind different clock gates (open, below).

Parasitics of the ECO round
---------------------------

The second pass's flow timed the FF hold endpoint ``tin_valid`` to ``u_tone_in.packet_seen_reg`` at -1.3 ps where
sign-off gave +0.3 ps. The same disagreement shows on the base run's ``6_final``. Four sessions on that database
read the final stage's SPEF in four ways, and ``signoff run --only slack -D stage=6_final`` timed the same layout:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
   * - SPEF read once, for both corners
     - 13.19
     - 0.56
   * - SPEF read for each corner (``read_spef -corner slow``, ``-corner fast``)
     - 13.19
     - 1.82
   * - placement estimate first, then read for each corner
     - 13.19
     - 1.82
   * - placement estimate first, then read once
     - 13.19
     - 0.56
   * - sign-off, one session per corner
     - 13.191
     - 1.815

RC tables, corner, derates and the SRAM uncertainty play no part here. The flow's sessions load both corners, and
a SPEF read once without ``-corner`` times hold at FF about 1.3 ps worse than sign-off's sessions of one corner each
(the same path carried 7.96 fF on a net where the per-corner read gave 8.31 fF). The ECO round now reads the SPEF
once for each corner and equals sign-off. The route and final stages still read it once, so their hold figures are
pessimistic by that much, and the route stage adds the flow's SRAM hold uncertainty to its report as well
(``route: hold WNS -6.3 ps`` on the base run, +1.8 ps in the ECO round's view).

ECO round on the routed database
--------------------------------

Trials on the base run's ``6_final``, with the round's hold target raised to 4 ps so that it had work (two endpoints
below 4 ps):

- With ``estimate_parasitics -placement`` in the session, the first buffer insertion stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``.
- Without it, the threshold swaps ran in one incremental window of the global router and the repair in a second.
  ``repair_design`` then stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'load_slew651/Y' and net 'net645' ... found route to 1 pins, expected 15``. After the first window had closed, the
  router held routes for every net, and the rebuffering rebuilt a net from routes that did not match its pins.
- With every edit in one window opened before the first, the repair put one buffer on the two endpoints
  (``RSZ-0046`` found 2, ``eco: 1 cells added, 2 nets to route again``), legalized it with every other cell locked
  and destroyed the wires of the two nets. The detailed route that followed read 516,284 guides, one set for every
  net, and rerouted the whole block: ten minutes into its first iteration it held 18.5 GB. It was stopped, because
  it would have run beside the clean run's detailed route on 48 GB.

The routed repair therefore starts only for a real miss, below 0 ps in the round's view, which equals sign-off's.
On a layout with such a miss the round costs a full detailed route, about an hour and a half. A repair that reroutes
only the changed nets, by holding every other net as special wiring in a session of its own and splicing the result
back, is not written yet.

Clean run
---------

Stage times at 8 threads (the route stage shared the machine with the trials above and with CI):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to detailed placement
     - 1,635
     - 49,750 cells synthesized, 54.34% at the floorplan, setup -0.9 ps after placement
   * - clock tree
     - 577
     - 708 balancing and 6,141 hold buffers, setup +1.3 ps, hold +9.0 ps, clock slew 57.0 ps at TT
   * - route
     - 7,262
     - no overflow (14.32% of the resource), 0 routing violations; flow view setup -4.0 ps, hold -5.2 ps
   * - final
     - 388
     - rows filled, clock slew 44.5 ps at TT

Sign-off on ``6_final`` (``signoff run signoff/smap.toml -D stage=6_final -j 6``, a whole run before the ECO round)::

  fail setup/func/SS: -0.004015 ns (at least 0), u_pipe.u_adder.lane[2].use_second_reg/QN to
    u_pipe.u_adder.with_partial.partial_real[29]_reg/D; 1 of 14445 endpoints miss
  fail hold/func/FF: -0.002365 ns (at least 0), u_stbc.hold_sts[100]_reg/QN to u_stbc.tag_last_partner_reg/SI;
    5 of 14436 endpoints miss
  fail slew/func/SS: 12 pins over; worst u_pipe.u_matrix.u_matrix_gate.u_icg/SE 0.4685 ns (at most 0.32)
  PASS  faults       22 of 22 items passed, 456 s
  SIGNOFF FAIL smap (not signed off): 27 passed; failed: slack, electrical, record

The slew misses are the ``scan_mode`` net at the clock gates' test enables, which grew longer in detailed routing
than the route stage's estimate. The ECO round saw the same misses in its own view (1 setup and 4 hold endpoints
below 0 ps, 12 slew or capacitance misses) and repaired them on the routed database::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO RSZ-0046] Found 51 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 48 hold buffers.
  [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  eco: 49 cells added, 100 nets to route again

Its detailed route read guides for every net and worked on the whole block, as in the trials on the base run::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 1464 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 1271 violations.

  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 50% with 1269 violations.

It converged far more slowly than the route stage's own detailed route, which went from 10,845 to 2,125 violations
in its first iteration, and its third iteration stood at 1,269 violations for more than ten minutes. It was stopped
after 75 minutes, because it could not finish within the session. So the release layout ``7_eco`` and the hand-off
views of the clean run were not made, and sign-off was recorded on ``6_final`` instead
(``signoff run signoff/smap.toml -D stage=6_final -j 4 --record``) with the misses above as pending rows.

What was not run
----------------

- No ``7_eco`` of the clean run, so no whole sign-off of the release layout, no hand-off views from it, and no
  ``--release`` run.
- A routed repair that reroutes only the changed nets.
- A chain order that follows the clock gates.
