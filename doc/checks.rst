Checks seen failing
===================

Each check that the project writes was seen failing once on a bad input, most of which it can plant itself. The
table gives the bad input and what the check printed. ``signoff``'s own checks are not in it: the project neither
writes nor tests them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - What it printed
   * - ``checks/xprop.sh --fault``
     - ``rst_n`` never asserted
     - ``FAIL xprop``, control outputs unknown in 731 of 731 samples
   * - ``checks/reset_sync.sh --fault``
     - the reset synchronizer of commit bf3fd2c, which cleared its chain asynchronously
     - ``ready_reset_n went to 0 at 12.501 ns, 0.001 ns after a rising edge``, 254 errors, ``FAIL reset_sync``
   * - ``checks/scan_flush.sh --fault``
     - one flop of chain 3 rewired to ``scan_in[3]``
     - ``chain 3 shifts through 208 stages without inversion, 416 expected``
   * - ``checks/stage_slack.tcl`` with ``STAGE_WINDOW="0 1"``
     - a window no stage can meet
     - ``4 of 4 stages outside 0 to 1 ps``
   * - ``checks/views.py --fault``
     - ``tin_valid`` moved to the east edge of the LEF, one setup arc raised to 600 ps, one input delay taken out
     - ``fault: 3 of 3 planted defects caught``, ``views: 65 passed, 4 failed``
   * - ``checks/clock_latency.tcl``
     - the 1.0 release layout ``7_eco`` with its SPEF; the same without the SPEF; estimated parasitics
     - ``FAIL clock_latency`` with the registers at 299.2 to 400.5 ps (spread 101.3 ps, largest 400.5 ps); a FAIL that it cannot read the SPEF; a FAIL that estimates give no verdict
   * - ``checks/vt_mix.tcl`` with ``VT_FAULT=1``
     - LVT cells swapped to SLVT in memory
     - ``SLVT is 100.0 % of the logic cells``
   * - ``checks/floorplan.tcl``
     - a copy with one STBC macro moved 5 um and ``tout_valid`` on the west edge
     - channel, halo and pin-side items fail
   * - flow stops (``make ci-flow``)
     - an unmatched constraint, floating scan inputs, an unbounded crossing, an off-grid macro, a disconnected supply pin
     - each stopped the run with an error
   * - the bench
     - one bit flipped in an expected-output vector
     - ``packet 0 output tone 100 mismatch``, ``BENCH FAIL``
   * - bench runs ``apply_race``, ``steer_lock``, ``steer_reset``, ``core_reset``
     - the RTL of bf3fd2c (no load protection, first-word marker, synchronous reset assertion or drop after a core reset), in a scratch copy
     - ``sld_ready high while the load set is complete or there is none``, ``packet 1 output tone 0 mismatch``, ``tin_ready fell at edge 1 of the core reset, before the ready reset``, ``packet 2 output tone 0 mismatch``
   * - sign-off's faults check
     - 35 patches in ``tests/faults/``: one per serious design review row (R7 twice), per later bench case, the five of the clip status (E1, E4, E5 and two gaps), the six of 1.3 (P4, P7, three of P6 and P6's adopt term) and the two of 1.4 (an acknowledge cleared by a core reset, a strobe released inside the previous slot)
     - each caught by a bench run, ``tests/run_tag_bench.sh``, ``tests/run_edge_bench.sh``, ``checks/sram_access.sh`` or ``checks/reset_sync.sh`` (the whole sign-off's count is in ``runs/17_release_1_4.rst``)
   * - ``flow/scripts/eco_check.tcl``
     - the first ``7_eco`` of the clean run, whose routing sign-off failed
     - the same five M2 corner spacing markers that sign-off's routing check gave, ``5 on routed nets, 10 nets to route again``
   * - ``flow/scripts/eco_finish.tcl``
     - a trial ECO layout with 37 nets left without wires
     - ``the ECO layout has unrouted nets``
   * - the model's self-test
     - rounding, rotation direction and Alamouti sign broken in a copy
     - 2 to 7 tests fail
   * - ``tests/run_tag_bench.sh`` (further bench of the top)
     - fault ``p4_tag_without_write_clear`` (the tag stays valid across a write into its set); fault ``p7_hit_loads_matrix`` (the matrix register loads on a tag hit)
     - ``failed: arm_edge``; ``failed: group_once two_applies``, ``FAIL tag_bench``
   * - ``tests/run_edge_bench.sh`` (further bench of the top)
     - the RTL before the 1.4 mend (9758b42), in a scratch copy; faults ``edge_ack_reset`` and ``edge_strobe_slot``
     - ``apply B was never armed``, ``STATUS 00000000 read at clk edge 133, before apply B is armed, shows APPLY_BUSY low`` (96 errors, reset 2 to 4 edges after the arm) and ``tout_valid in the cycle from edge 114, expected from edge 121`` (4 errors); ``failed: apply_core_reset``; ``failed: strobe_slot``
   * - ``checks/sram_access.sh``
     - faults ``p6_tag_never_valid``, ``p6_compare_unequal``, ``p6_stbc_gate_open`` and ``p6_adopt_without_read``, each of which changes no output
     - ``runs differ from the expected accesses``, ``FAIL sram_access`` (``p6_adopt_without_read``: in ``test=errors``)
