Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and who were given only the
block's requirements and the plan. They worked concrete cases through it and reported only faults that they could
show with a failing case. Every fix below is part of the specification. Faults found later, and later changes to the
architecture, get rows here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An STBC packet at 80 MHz, with input paced at the 80 MHz tone rate and a strobe every 13.6 us. Output symbol
       ``2m`` waited until input ``2m+1`` was stored in full and blocked writes while it was read, so two input
       symbols had to arrive per symbol period (about 146 Mtones/s against 73), and every second symbol came late.
     - serious
     - Output ``2m`` reads tone ``k`` as soon as input ``2m+1`` has stored tone ``k``, and a write of symbol
       ``2m+2`` tone ``k`` waits for output ``2m+1``'s read. Each input symbol has one symbol period.
     - ``test=stbc``
   * - R2
     - Input ``x(2m+1) = (-2048, 100)``. The Alamouti negation gives +2048, which a 12-bit lane sample wraps to -2048
       or saturates to 2047, so the output is 1535 or -1536 where the model gives 1536.
     - serious
     - Lane samples are 13 bits.
     - ``test=stbc``
   * - R3
     - The weights for packet B are loaded during packet A, and ``sld_last`` in symbol 7 swapped the set before
       symbol 8, so the rest of packet A was steered with B's weights. The RU map changed on a different symbol.
     - serious
     - The set in use is a staged setting. ``sld_last`` only marks the set complete, and set, RU map, shifts and
       mode change together at a packet start.
     - ``test=mu``
   * - R4
     - An STBC packet followed at once by a direct packet. With one mode register for both sides of the STBC buffer,
       the last stored symbol was lost or the next packet's first symbol was stranded in the buffer.
     - serious
     - The input side adopts the mode at the packet start it takes, and the pipeline when that tone leaves the entry
       register. After a change out of STBC, ``tin_ready`` stays low until the buffer has been read out.
     - ``test=mode_switch``
   * - R5
     - At three lanes row 3 enters the lanes five cycles after row 0, not three as in the four-lane budget, so the
       latency ran past 13 cycles.
     - minor
     - The budget is given for each lane count, and three arithmetic stages (R13) give 11 cycles at three lanes.
     - The specification's cycle budget
   * - R6
     - Register writes and two applies while the core is held in reset. The apply stayed pending and later staging
       writes were held (``reg_ack`` low) until a symbol boundary, which deadlocks a processor that must finish its
       writes before it releases the core.
     - serious
     - Staging writes never wait. An apply loads a transfer register, a second apply is queued, and status bits
       show both.
     - ``test=regs_core_reset``
   * - R7
     - ``cfg_rst_n`` pulsed during a pending apply. The staging registers cleared while the core copied them, so the
       core could take a mix of old and reset values, and a stale acknowledge after the reset could make a new apply
       look done.
     - serious
     - The transfer register has no reset and changes only when a request starts. After ``cfg_rst_n`` a request is
       raised only once the synchronized acknowledge is low.
     - ``test=cfg_reset``
   * - R8
     - An apply between symbols ``2m`` and ``2m+1`` gave the two symbols of a pair different shifts or matrices,
       which breaks Alamouti combining.
     - serious
     - Settings take effect only at a packet start, and an STBC packet has an even number of symbols.
     - ``test=apply_race``
   * - R9
     - ``rst_n`` falling in mid-cycle. The synchronous-reset ``tin_ready`` flop stayed high into the edge at which
       the input register was reset, so the upstream counted a tone that was lost. An ``sld_last`` word could vanish
       the same way.
     - serious
     - The ready and acknowledge flops take the reset one edge before the logic behind them and leave it no earlier.
     - ``test=core_reset``
   * - R10
     - Gated flops with their enable low during reset. The RU map and staging flops kept old or random values, so
       gate-level runs from random starts fail where RTL runs pass.
     - serious
     - Each clock gate passes the clock while its domain's reset is asserted.
     - Gate-level simulation from random starts, ``test=core_reset``
   * - R11
     - The throughput run with a strobe every 13.6 us gives 150.6 Mtones/s, below the 151 Mtones/s target whatever
       the design.
     - minor
     - The workload run strobes each symbol as soon as the previous one has left, and measures the block's own rate.
     - ``test=workload``
   * - R12
     - A core reset alone returned the active settings to their defaults with nothing to show it, and traffic went on
       with the default settings.
     - minor
     - The sticky bit ``CORE_RESET`` records the reset, and ``tin_ready`` stays low until the first apply after it
       has been armed.
     - ``test=core_reset``
   * - R13
     - Five arithmetic stages over about 2.5 ns of logic at SS. Most stages had 300 ps or more of setup slack,
       outside the 0 to 150 ps window, and no boundary can move once the latency is frozen.
     - serious
     - The stage count and boundaries are set from trial synthesis and placement before RTL freeze. Three stages are
       expected, for a latency of 9 at four lanes.
     - Per-stage slack after routing (``checks/stage_slack.tcl``)
   * - R14
     - The ``fakeram_256x128`` clock pin sits at the macro's far end (y = 83.6 um), and the pin channels were kept
       free of cells. The unbuffered leaf net gave a clock slew of 73 to 130 ps against the 60 ps limit.
     - serious
     - The pin channels take the cells that serve the pins and the clock buffers, under a partial blockage, and the
       clock and control pins face north beside the load port logic.
     - Sign-off clocks check, clock slew at every macro clock pin, and the flow's own clock slew check after the
       tree (``flow/scripts/clock_slew.tcl``), which stops routing on any register or macro clock pin over 60 ps at
       typical. The clock tree record in ``runs/`` shows the same fault found again and mended with a repeater at
       each far group of sinks (worst 51.0 ps).
   * - R15
     - The throughput at the real symbol pace, the same case as R11, found again by the review of the budgets.
     - minor
     - As for R11.
     - ``test=workload``

Faults found after the review
-----------------------------

These were found by the bench and the project's own checks during the first implementation pass, not by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - After a read, ``reg_rdata`` kept the read value while ``reg_ack`` was low, where the interface requires zero.
     - minor
     - The read data register clears in every cycle that is not a read's acknowledge.
     - Every bench run checks ``reg_rdata`` in every ``cfg_clk`` cycle.
   * - F2
     - When the stitcher moved a ``scan_out`` port to its chain's last flop, the net it left kept the port's name,
       and the written netlist joined that net to the port. Seven of the 16 chains read unknown values there.
     - serious
     - The stitcher renames the net it leaves.
     - ``checks/scan_flush.sh`` on the written netlist, all 16 chains.
   * - F3
     - An over-long STBC symbol: the model ended the output symbol without a symbol-end marker, the RTL with one.
     - minor
     - The interface and the model follow the RTL: tone 1024 carries the marker.
     - ``test=errors``
   * - F4
     - Registers that the macros pushed away from their tree buffer, and the STBC macros' clock pins, missed the
       60 ps clock slew limit at typical (up to 124.9 ps and 669 ps in two of the clock tree runs).
     - serious
     - A repeater for each group of register or macro clock pins more than 45 um from their driver.
     - The flow's clock slew check after the tree and the sign-off clocks check.

Cases from a second review of the plan
--------------------------------------

A second review of the plan worked five more cases through it. The first was already handled by the design and
needed only a test. The other four changed the RTL and the Interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Apply A1 (direct) is armed and packet P1's first tone is taken. While that tone waits for its strobe, apply
       A2 (STBC, the other set, other shifts) is written. If A2 were armed then, P1's input side would run on A1 and
       its pipeline on A2.
     - serious
     - No change. A packet start taken at the input holds the core's copy of the transfer register off until that
       tone has left the entry register, so A2 is armed only after P1's first tone issues. P1 runs on A1 throughout
       and P2 on A2.
     - ``test=apply_race``
   * - C2
     - The engine loads set 1 up to ``sld_last`` and goes straight on with its next words before software has
       applied set 1. The port still took them into set 1, which overwrote the finished set and cleared
       ``SET1_COMPLETE``, so the set applied later was a mix of two loads.
     - serious
     - A complete load set closes the port (``sld_ready`` low) until it is applied and a packet start makes it
       active, or until an apply with the new ``CONTROL`` bit ``DISCARD_LOAD`` frees it. The set that stops being
       active is freed at once.
     - ``test=steer_lock``
   * - C3
     - ``rst_n`` falling a few ps before a ``clk`` edge. The asynchronous clear of the synchronizer chain dropped the
       early reset between edges, and that reset goes straight to synchronous-reset D inputs and to clock-gate
       enable overrides, so at that edge each flop could take the reset or miss it, with no timing to decide which.
     - serious
     - Both reset synchronizers are fully synchronous. The reset enters only the D pin of the first stage, and both
       outputs come from flops and change only at a rising edge. The ready reset still leads the logic reset by one
       edge and is released no earlier. A reset must now be held for three cycles with its clock running.
     - ``checks/reset_sync.sh``
   * - C4
     - ``rst_n`` in the middle of a steering load. The words before the reset were lost, the engine went on with
       the rest, and its ``sld_last`` word marked a set complete that held stale groups. A change of the active set
       in the middle of a load had the same outcome.
     - serious
     - New input ``sld_first``. A load is kept only from a word with ``sld_first``, words before it are taken and
       dropped, and only a load that runs from ``sld_first`` to ``sld_last`` with no reset or set change in between
       marks its set complete.
     - ``test=steer_reset``
   * - C5
     - ``rst_n`` in the middle of a packet, then an apply. The upstream went on with the rest of the cut packet, and
       its tones reached the IFFTs on the new settings without a packet start.
     - serious
     - After a core reset the block takes and drops tones until it takes one with ``tin_packet_start``. The dropped
       tones give no output and no status.
     - ``test=core_reset``

Faults found by the later bench cases
-------------------------------------

The bench cases added to close the last verification gaps (phase sweeps between the clocks, a full skid buffer,
applies around a packet start, status reads in the cycle bits change, each reset alone) found one fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - ``sld_valid`` held high behind back-to-back tone reads. The two-word skid buffer dropped ``sld_ready``
       whenever a word was taken while the previous one moved into the write register, so the port took one word
       in two cycles behind tone reads (384 words in 768 cycles) against the 1.5 cycles a word of the
       specification, and two words in three with no reads at all.
     - serious
     - A spare register between the incoming and write registers. ``sld_ready`` falls only when the incoming and
       spare registers will both be full, and 384 words now take 513 cycles.
     - ``test=steer_reset``

Version 1.2: clip status ECO
----------------------------

The plan of the clip-status change was reviewed before the work by a reviewer with no part in it, who read the
requirements, the plan and the block's interface and specification as built and worked cases through the change.
Cases that passed: bubbles between tones, read timing two ``cfg_clk`` edges back, a clear followed by polling of
``APPLY_BUSY``, an apply held off by a packet start, ``rst_n`` at edges 1, 2 and 4 and the first cycle after the
release, ``cfg_rst_n`` alone, the 16 chains and the rule on chain ends, the crossing wire length within 1.0 ns, and the
extra ``clk`` load against the hold margin at FF.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took the clip from four rotators, and there is one at ``LANES`` = 5. Row 0 of the matrix all
       0x7FFF, rows 1 to 3 zero, samples 2047, shift 0: chain 0 is out of range at about 16,375 and is sent as 2047,
       but at the output register's load the rotator's condition belongs to row 3, so ``CLIPPED0`` is never set.
     - serious
     - Each collected row carries a flag flop with its out-of-range condition, row 3 takes it from the rotator, and
       the load of a sent tone sets the sticky bits from the flags.
     - ``test=errors``: a clip on each row alone, I and Q, high and low, direct and STBC, with only that chain's bit
       set
   * - E2
     - A read returns ``CLIPPED2`` = 0, a chain 2 clip is sent 3 ns later, and the clear written next arms about
       13 ns later and removes it unseen. Every clear has such a window of about 23 ns.
     - minor
     - No change to the clear-all rule of the sticky bits. The Interface document states the window, since a
       per-bit clear would be a larger register change.
     - ``test=errors``: clips 23 and 22 edges before the arm edge and one after it
   * - E3
     - The 1.0 ns bound that the plan cited covers the transfer register into the core (``cfg_clk`` to ``clk``),
       and the new paths run from ``clk`` to ``cfg_clk``.
     - minor
     - The status synchronizer grows from 7 to 11 bits, so the existing bound on its first stages covers the new
       paths and the constraints stay as they are.
     - ``smap_clip`` sign-off: crossings, constrained and exceptions on the ECO layout
   * - E4
     - The output register is reset at edge 3 of ``rst_n``, so a tone due then is not sent. A set term taken from
       the output stage's load enable, with the sticky flops reset at edge 4, would show a clip for one cycle that a
       read could catch.
     - minor
     - The set term is the load of a sent tone, the term that raises ``tout_valid``.
     - ``test=core_reset``: a clipping tone loaded at edge 2 and one due at edge 3, each read between edges 3 and 4
   * - E5
     - The Interface document said that the read after a clear shows every cleared bit changed, which a clip at the
       arm edge breaks. The plan's wording also read as if netlist, SPEF and GDS views were committed.
     - minor
     - The ``STATUS`` rule is amended for a bit set at the arm edge, and only the LEF, Liberty and SDC views are
       committed.
     - ``test=errors``: a clip at the arm edge of a ``CLEAR_STICKY`` apply, for each chain, bit read as set

Planted faults
--------------

Sign-off's faults check plants each of these patches in a copy of the project and requires a check to fail. Each
serious row that a bench run covers has one, R7 has one for each half of its case, and each later bench case has
one for the fault that it was written to find.

.. list-table::
   :header-rows: 1
   :widths: 12 45 43

   * - Row
     - Patch in ``tests/faults/``
     - Caught by
   * - R1
     - ``r1_stbc_pair_wait``
     - ``test=stbc`` and four other runs
   * - R2
     - ``r2_lane_sample_12bit``
     - ``test=stbc`` and three other runs
   * - R3
     - ``r3_set_swap_on_last``
     - ``test=mu`` and seven other runs
   * - R4
     - ``r4_shared_mode``
     - ``test=mode_switch``, ``test=apply_race``
   * - R6
     - ``r6_staging_write_wait``
     - ``test=regs_core_reset``, ``test=direct``, ``test=apply_race``
   * - R7
     - ``r7_transfer_reset``, ``r7_stale_acknowledge``
     - ``test=cfg_reset``; ``test=apply_race``
   * - R8
     - ``r8_symbol_adopt``
     - ``test=apply_race`` and seven other runs
   * - R9
     - ``r9_ready_reset_edge``
     - ``test=core_reset``, ``test=regs_core_reset``, ``test=steer_reset``
   * - R10
     - ``r10_gate_reset_override``
     - ``test=core_reset`` and four other runs
   * - C2
     - ``c2_open_complete_set``
     - ``test=steer_lock``, ``test=core_reset``, ``test=apply_race``
   * - C3
     - ``c3_async_reset_chain``
     - ``checks/reset_sync.sh``
   * - C4
     - ``c4_no_first_word``
     - ``test=steer_reset`` and three other runs
   * - C5
     - ``c5_keep_cut_packet``
     - ``test=core_reset``, ``test=regs_core_reset``
   * - Later cases
     - ``gap_ack_sync``, ``gap_skid_full``, ``gap_skid_rate``, ``gap_apply_hold``, ``gap_status_order``,
       ``gap_latency_entry``, ``gap_ready_early``, ``gap_cfg_reset_load``
     - ``test=regs_core_reset``, ``test=steer_reset``, ``test=apply_race``, ``test=steer_lock``, every run,
       ``test=core_reset``, ``test=cfg_reset``

The faults of the version 1.2 change were planted in the patched copy by the ECO's own sign-off configuration. Since
the change was folded into the sources, its five patches are in ``tests/faults/`` and ``signoff/smap.toml`` plants
them in the sources.

.. list-table::
   :header-rows: 1
   :widths: 12 45 43

   * - Row
     - Patch in ``tests/faults/``
     - Caught by
   * - E1
     - ``e1_rows_from_rotator``
     - ``test=errors``, ``test=core_reset``
   * - E4
     - ``e4_set_without_reset``
     - ``test=core_reset``
   * - E5
     - ``e5_clear_wins``
     - ``test=errors``
   * - Later cases
     - ``gap_clip_without_tone`` (a bit set by a cycle that sends no tone), ``gap_clip_at_limit`` (a value of exactly
       2047 or -2048 taken as clipped)
     - ``test=errors``, ``test=core_reset`` and, for the first, ``test=regs_core_reset``

Two gates of R10's patch, those of the active RU map and the active shifts, are caught only through the other gates
of the same patch. Their reset values are never used, because ``tin_ready`` stays low until an apply and the first
packet start reloads them, so no run fails on them alone.

Version 1.3: SRAM access power
------------------------------

One reviewer with no part in the change read the requirements, the whole plan with its version 1.3 section, the
RTL of the steering store, SRAM wrappers, clock gate, STBC buffer, pipeline, matrix and settings, the kit's SRAM model
and Liberty view, the clock tree scripts and the locked bench's load check, and worked cases through the change by
reading. The plan was fixed as each row states.

.. list-table::
   :header-rows: 1
   :widths: 6 10 44 40

   * - Row
     - Severity
     - Finding and fix
     - Test or run
   * - P1
     - serious
     - A 45 mW power target could not be reached: the power check adds the specification's 5 mW and 7 mW to each
       macro, 34 mW of 1.2's 51.07 mW in the macros. The target is at most 56 mW in total and at most 2 mW for the
       macros' Liberty part (1.2: 17.07 mW), derived in the specification with the allowance.
     - Sign-off power on the 1.3 layout, macro power by instance, against the specification's "Expected power".
   * - P2
     - serious
     - With writes blocked only by reads that miss the tag, about 8 tone reads would fall inside the locked
       ``steer_reset`` load and its check of at least 48 held cycles would fail on a correct design. Fix: a waiting
       write still stands aside at every tone's ``E1``, read or not.
     - The locked bench's ``test=steer_reset`` and ``test=steer_lock`` runs, unchanged, on the RTL and both netlists.
   * - P3
     - serious
     - Behind gates at the register gates' level, the macro clock pins would lose their 19 ps lead on the registers
       (205.7 against 224.8 ps at SS in 1.1), on which 1.1's tightest hold endpoint (+9.0 ps at FF, a steering macro
       write-data pin) rests. Fix: the SRAM gates hang one tree level above the register gates, with the macro clock
       buffer after them.
     - Hold at every macro input at FF, and the macro pins' insertion against the registers, from sign-off's slack
       and clocks checks and ``checks/clock_latency.tcl``.
   * - P4
     - serious
     - A load word taken at or before the arm edge is written into the newly active set after the adopt, behind a
       valid tag, so later tones of the group would use the old word. The interface's statement that a steering
       write and a tone read always address different sets was false already in 1.2. Fix: every macro write into the
       tag's set invalidates it; the interface is corrected.
     - The arm-edge case in the further bench of the top, bit for bit with the model, and a planted fault without
       the write term.
   * - P5
     - minor
     - The IR drop figures fall with the macros' Liberty power.
     - Sign-off ir, figures recorded again.
   * - P6
     - minor
     - A fault that only wastes power (a valid bit stuck low, a compare stuck unequal) changes no output.
     - A unit bench that counts macro accesses and gate enables per tone, catching planted faults of this kind
       through the fault's own command.
   * - P7
     - minor
     - A bench of the steering store alone cannot see a stale word: the set choice and the adopt are in the pipeline
       and the held word in the matrix register.
     - The skip rule's cases in the further bench of the top, against the model.
   * - P8
     - minor
     - ``r3_set_swap_on_last.patch`` edits a line that the change rewrites.
     - Rebased (with ``r8_symbol_adopt.patch``, whose context moved); sign-off faults, every patch applying.
   * - P9
     - minor
     - The five faults of 1.2 would leave with the ECO's configuration.
     - Moved to ``tests/faults/`` and ``signoff/smap.toml``; sign-off faults on ``smap``.

Results on the 1.3 layout, from its release run (``runs/16_layout_1_3.rst``): P1, 53.88 mW in all and 0.95 mW
in the macros' Liberty part, against about 54.7 and 1.1 mW derived; P2, ``test=steer_reset`` and ``test=steer_lock``
pass on the RTL (bench 16 of 16) and on both netlists (gate-level 24 of 24); P3, hold at the SRAM inputs +8.5 ps at FF,
with the SRAM clock pins at 200.9 to 217.4 ps against the earliest register's 211.0 ps at SS (the lead is gone at the
latest pin, and the hold repair covers it); P4 and P7, the tag bench 7 of 7 and both faults caught; P5, drop 1.68% on
each rail (1.2: 2.26% and 2.51%); P6, the four power-only faults caught by the access count; P8 and P9, sign-off's
faults 33 of 33 on ``smap``, every patch applying.

Cases that passed the review: the STBC gates' enables come from flops only; read data is used only in the cycle after
a read; direct mode makes no STBC access; both reset edges and the first cycle after each reset; scan mode holds every
gate open; gate-level simulation of a gated macro; hold on the gate enables.

The faults of version 1.3 are planted by ``signoff/smap.toml`` like the others. The tag bench and the access count are
run through each fault's own command, since the first is an extra bench of the top and the second is the project's
own check.

.. list-table::
   :header-rows: 1
   :widths: 12 45 43

   * - Row
     - Patch in ``tests/faults/``
     - Caught by
   * - P4
     - ``p4_tag_without_write_clear`` (a macro write into the tag's set leaves the tag valid)
     - ``tests/run_tag_bench.sh``, case ``arm_edge``: tone 81 uses the old row 2 word
   * - P7
     - ``p7_hit_loads_matrix`` (the matrix register loads after every tone read)
     - ``tests/run_tag_bench.sh``, cases ``group_once`` and ``two_applies``: a write between a group's read and its
       later tones changes the macro output that the register then takes
   * - P6
     - ``p6_tag_never_valid``, ``p6_compare_unequal`` (every tone reads the macros), ``p6_stbc_gate_open`` (an STBC gate
       enabled in every cycle), ``p6_adopt_without_read`` (a packet start that equals the tag makes no access)
     - ``checks/sram_access.sh``; the locked bench passes with each of them

Two parts of the tag are not seen at the outputs alone. Without the adopt's forced read, or with the set bit left
out of the compare, the tag bench still passes 7 of 7, because each covers for the other; with both removed the
cases ``new_set``, ``two_applies`` and ``stbc`` fail. The access count catches the first of the two alone
(``p6_adopt_without_read``, in ``test=errors``), since a packet start must read the macros. The core reset's clear is covered by the adopt after a reset, so no fault of it
alone is planted.
