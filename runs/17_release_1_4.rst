Version 1.4: the apply handshake across a core reset and the strobe inside a slot
==================================================================================

This record covers version 1.4: two RTL defects of 1.3, their mend, the bench written to find them, and a new
synthesis and layout of the mended RTL with its sign-off. The locked limits now plan 50,000 cells, so sign-off's size
check allows 75,000 (it allowed 150,000); this layout's sign-off is the first to judge that bound.

The defects
-----------

An apply queued behind one that a core reset cuts was never armed. The core's acknowledge had the logic reset, so a
core reset two to four ``clk`` edges after an arm cleared it while the request was still high. After the release the
core copied the same request again and raised a second acknowledge. The request side had dropped its request on the
first acknowledge and took the gap as the end of the handshake, so it started the queued apply, whose request then
fell on the second acknowledge. The core never copied it, ``STATUS`` read 0x0000, and the packets ran on set 0. A
``CLEAR_STICKY`` or ``DISCARD_LOAD`` carried by that apply would never have acted. The crossing reason in
``signoff/smap.toml`` (a level held for many cycles) was not true under a core reset.

A strobe that came while the previous tone's slot still ran released the waiting first tone late. The release flop
was set from the registered strobe without regard to the spacing counter, and the tone then issued when the counter
ran out, up to ``T - 2`` cycles after the edge that Symbol timing gives, with no ``LATE_SYMBOL``. In direct mode at
``LANES`` = 5, a one-tone symbol strobed at ``X`` and the next symbol's first tone taken with its strobe at ``X + 3``
gave ``tout_valid`` from ``S + L + 2``. The same held in the STBC read register.

The mend
--------

- ``smap_settings``: the acknowledge has no reset. It rises on a copy and falls only once the synchronized request is
  low, so each acknowledge answers its own request. While ``CORE_RESET`` is set the core copies a request that it
  still sees high even if it acknowledged it before the reset. The transfer register cannot change until the
  acknowledge is seen low, so that copy is of the same apply: an apply armed just before a core reset is armed again
  at edge 4 after the release if its request is still up then, and otherwise lost with the armed settings, with
  ``CORE_RESET`` left set.
- ``smap_tone_in``: a strobe releases a waiting first tone only if the previous tone's slot ends by the edge after
  the strobe (the spacing counter at most 1), and otherwise sets ``LATE_SYMBOL``, and the tone waits for the next
  strobe.

The Interface document (Symbol timing, Resets, Requests that meet), the specification (Settings and apply, Cycle
budget and latency), the model (``first_tone_output``, with a self-test) and the crossing reason were brought in line
in the same change.

Function runs
-------------

On the mended RTL (``870fd97``) ``signoff run signoff/smap.toml --only bench,mutants,coverage`` passed: the locked
bench 16 of 16 with latency 10 and 249.2 Mtones/s as before, 99.4% of lines and 98.2% of branches by the locked bench
alone, and 100% of both mutant kinds. The tag bench passed 7 of 7, ``checks/xprop.sh`` and ``checks/sram_access.sh``
passed (the access counts are those of 1.3), and the generators gave the committed vectors unchanged.

The edge bench (``tb/smap_edge_tb.sv``, ``tests/run_edge_bench.sh``) was written from the Interface document by an
author other than the RTL's. ``apply_core_reset`` sweeps the reset's first edge over 2, 3, 4, 8 and 9 edges after the
arm edge, each at 8 ``cfg_clk`` phases. Offsets 8 and 9 put edge 4 after the release on either side of the edge at
which the core sees the request low, and the bench fails unless both outcomes occur. ``strobe_slot`` strobes the
next symbol 3 to 7 edges after the previous one in direct mode and 1 to 7 edges after the previous output tone in
STBC mode. Against the RTL before the mend (``9758b42``, in a scratch copy)::

  apply_core_reset: 96 errors, all at offsets 2 to 4: apply B was never armed; STATUS 00000000 read at clk edge 133,
                    before apply B is armed, shows APPLY_BUSY low
  strobe_slot:      4 errors: tout_valid in the cycle from edge 114, expected from edge 121 (direct, gap 3);
                    STBC X+2 and X+3 sent at S+13 and S+12

On the mended RTL both cases pass (about 15 s, nearly all of it the build). The fault patches
``edge_ack_reset`` and ``edge_strobe_slot`` each bring back one defect; on copies of the tree they made the script
print ``failed: apply_core_reset`` and ``failed: strobe_slot`` alone, and the whole sign-off's faults check below
catches all 35 patches.

Whole run on the main build
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` from an empty build on the main checkout (RTL of
``870fd97``, bench of ``389e9ea``), with the function runs above and the edge bench's development beside it. From
the stage log::

  place: setup WNS 48.8 ps, TNS 0.0 ps, hold WNS -11.4 ps
  PLACE 49156 cells, 4.5 % SLVT
  cts: setup WNS 4.0 ps, TNS 0.0 ps, hold WNS 11.8 ps
  global_route: setup WNS -28.7 ps, TNS -681.7 ps, hold WNS 6.0 ps
  global_repair: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 12.0 ps
  route: 0 routing violations, 0 antenna violations
  route: setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 3.5 ps
  eco: 7.0 ps setup, 5.1 ps hold; 0 setup and 26 hold endpoints below 9 ps, 0 slew or capacitance misses
  eco: 22 cells added, 22 cells new, swapped or moved, 45 nets to route again
  eco_route: pass 1, 79 nets routed with 0 violations, 32 boxes to check, in 184 s
  eco_check: pass 1, 32 tiles, 121 markers, 0 between a routed and a held net, 0 nets to route again
  eco: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 9.0 ps

Global routing ended with no overflow. Stage times: synthesis 103 s, global placement 218 s, tree 155 s, route
1,806 s, final 157 s, ECO round 516 s, views 109 s. Synthesis gave 49,361 cells (1.3: 49,238). The multiply stage
limits setup, as in 1.3, at 7.1 ps against 1.3's 15.6 ps.

Sign-off then failed only ``rebuilt``, since ``views/`` still held 1.3's Liberty and SDC (``smap.lef`` is
byte-equal)::

  SIGNOFF FAIL smap (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
  PASS  size         2 of 2 items passed
        cells: 45278 cells (at most 75000), buffers and ties aside; 50000 planned
  PASS  faults       35 of 35 items passed

The own checks passed 11 of 11. ``make views`` copied the new files, and the ``--record`` run wrote 18 figures into
``runs/signoff.csv`` (``1b8e5d3``).

Figures of the main build (sign-off ``report.json``, the own checks' logs, ``flow/scripts/macro_hold.tcl`` and
``flow/scripts/hold_buffers.tcl`` on ``7_eco``)::

  setup  func SS +7.054, TT +153.2, FF +200.1 ps; shift SS +691.1, TT +784.4, FF +837.0 ps
  hold   SS +20.6, TT +14.8, FF +9.3 ps in both modes (FF: u_stbc.partner1[4]_reg/QN to u_stbc.hold_sts[7]_reg/SI)
  clocks slew at TT 48.2 ps over 6,888 register clock pins; port registers within 22.4 ps of their mean at SS
  electrical worst slew 297 ps of 320 at FF (_84557_/B)
  power 53.785 mW, macros 34.946 mW, clock tree 2.644 mW, leakage 1.505 mW; drop VDD 1.711 % (10.8 mV), VSS 1.677 %
  stage_slack multiply 7.1, add 17.6, rotate 52.7, round 111.0 ps
  clock_latency clk registers 210.7 to 283.6 ps (spread 73.0, 1st percentile 234.2 ps); SRAM clock pins 195.7 to
         213.3 ps, lead on the earliest register -2.7 ps
  macro_hold FF worst at the SRAM inputs +9.5 ps (gen_row[0] wd_in[52]); steering +9.5 to +11.1, STBC +10.7, +10.8
  hold_buffers 2,222, 20 of them to SRAM inputs
  vt_mix SLVT 4.4 % of the logic cells; scan_flush 16 chains, longest 452 flops; views 69 passed
  sram_access 12 runs, 15,832 tones; tag_bench 7 of 7; edge_bench 2 of 2

.. list-table:: 1.3 and 1.4 (release runs)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup at SS, func / shift
     - +15.6 / +588.1 ps
     - +7.1 / +691.1 ps
   * - Hold at FF
     - +8.5 ps
     - +9.3 ps
   * - Power, macros' Liberty part
     - 53.88 mW, 0.945 mW
     - 53.79 mW, 0.946 mW
   * - Clock tree power, leakage
     - 2.55 mW, 1.54 mW
     - 2.64 mW, 1.51 mW
   * - IR drop VDD / VSS
     - 1.68% / 1.68%
     - 1.71% / 1.68%
   * - Cells synthesized, cell area
     - 49,238, 7,667.7 um2
     - 49,361, 7,508.4 um2
   * - Hold buffers (at SRAM inputs)
     - 2,662 (33)
     - 2,222 (20)
   * - Clock slew at TT
     - 46.1 ps
     - 48.2 ps

The layout moved as a whole with the new synthesis. Setup at SS kept 7.1 ps in the multiply stage of ``lane[0]``,
inside the 0 to 150 ps window. The hold repair needed 440 fewer buffers. Why the tree and route gave these
differences was not traced.

Release run, ``1b8e5d3``
------------------------

A fresh clone of ``1b8e5d3`` (the views and recorded figures committed) in ``/work``, beside the locked limits, with
``build/`` an empty link to a new folder under /var/cache, ran ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12
--release"`` from 18:20 to 19:43 (4,989 s). Beside it ran a ``make ci THREADS=4`` in another fresh clone (11
passed, 698 s) during its first half, and the writing of documents. It ended::

  SIGNOFF PASS smap: 31 passed; not applicable: frozen, antenna, levels
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  size         2 of 2 items passed
  PASS  faults       35 of 35 items passed
  PASS  record       20 of 20 items passed
  11 passed, 0 failed
  smap signoff exit 0
  smap checks exit 0
  make exit 0 after 4989 s

This is the verdict of version 1.4. Its ``7_eco.def`` is byte-equal to the main build's, its hand-off views to
``views/``, and every sign-off figure equals the main build's. Coverage by the locked bench alone, which binds at a
release: 99.4% of lines and 98.2% of branches. Stage times: synthesis 115 s, global placement 330 s, tree 208 s,
route 2,003 s, final 156 s, ECO round 521 s, views 99 s.

CI on the declaring commit
--------------------------

``.ci/run`` in a fresh clone of ``79a5465``, the commit that declares 1.4, with an empty HOME and nothing else on the
machine, gave ``11 passed, 0 failed`` and exited 0 after 817 s.

Not measured on this layout
---------------------------

The clock gates' own ``CLK`` pin slew (316 of 600 over 60 ps at TT on 1.3's ``7_eco``) and the unloaded buffers left
by the chain stitching (20 on 1.3) were not measured again: the inspection scripts were not kept, and neither
figure is judged by sign-off. The trace of the steering macros' clock power against the access count is 1.3's
(41.98 uW against 127 counted accesses; both are unchanged).
