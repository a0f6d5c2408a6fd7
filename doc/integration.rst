Integration notes
=================

These notes are for the chip team that places ``smap`` in the baseband. The ports and registers are in the
Interface document, and the sizes and budgets behind them in the specification.

Views
-----

``make handoff`` writes the views into ``build/smap/handoff/`` from the release layout ``7_eco``, and ``make views``
copies the LEF, both Liberty files and both SDC files into ``views/``, where sign-off's rebuilt check holds them to
the ones just built. The GDS (cells kept as instances, the fakeram macros as black boxes, since the kit ships no
layout for them), the netlist (taps and fillers left out) and the SPEF (one extraction, since the kit has one RC rule
set) stay in the build.

Each committed view begins with a line that names its generator, and ``python3 checks/views.py views`` holds the
five files to the Interface document and to the targets of the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - How it is made
   * - ``smap.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the release layout. The 492 signal pins stand on their edges,
       on M6 at the west and east edges and on M5 at the north and south edges. ``VDD`` and ``VSS`` are the M9 straps,
       together with the ends of the M8 straps at the die edge. Every layer from M1 to M9 is covered by obstruction.
   * - ``smap_ss.lib``, ``smap_ff.lib``
     - ``write_timing_model`` on the release layout with its extracted parasitics, in one session per corner, from
       the functional constraints without ``set_driving_cell``.
   * - ``smap_func.sdc``, ``smap_shift.sdc``
     - ``write_sdc`` after the constraints of the mode are read on the release layout. Each port delay names the
       register nearest the mean clock arrival as its reference pin, so these files serve timing of the netlist with
       its SPEF, not of the Liberty model.

The figures in the rest of this section come from the views of the 1.4 layout in ``views/``, which ``make views``
copied from the main build's ``7_eco`` (``runs/17_release_1_4.rst``); the release run there (a fresh clone, ``make
signoff`` with an empty build) rebuilt them. Sign-off's rebuilt check found the
committed files equal to the rebuilt ones (5 of 5), and ``checks/views.py`` passed the rebuilt files (69 passed, 0
failed). The tables below are written by ``doc/integration_tables.py`` from that run's ``checks/views.py`` log.

Every arc in the Liberty files counts from our clock pin. A setup or hold value has the insertion delay of the
capturing register taken off, and a clock-to-output value includes that of the launching register. The model has no
derates and no clock uncertainty, and it assumes an ideal slew at our input pins. It gives one clock-to-output for
each output, the late one, so a chip-level hold check on our outputs is made with that value. ``VDD`` and ``VSS``
appear in the Liberty files as plain input pins.

The clock pins carry the insertion delay as clock tree path arcs, from the clock pin to each register, without
derates.

.. list-table:: Clock insertion delay, rising edge (ps)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk``
     - 189.0
     - 283.6
     - 120.4
     - 178.5
   * - ``cfg_clk``
     - 137.1
     - 178.9
     - 81.3
     - 105.4

On the falling edge the ranges are 203.2 to 318.0 ps (``clk``) and 146.5 to 185.6 ps (``cfg_clk``) at SS, and
126.3 to 186.0 ps and 83.8 to 108.3 ps at FF.

The port budgets count from the mean clock arrival at our registers, not from our clock pin. The chip's clock tree
must therefore reach our clock pin earlier than the chip's own registers, by a balance ``R`` measured from our clock
pin to those registers. An input then needs setup + ``R`` + budget within the period less 30 ps, and hold at most
``R`` less 8 ps, and an output needs clock-to-output less ``R`` plus budget within the period less 30 ps. Every port
meets its budget for any ``R`` in the windows below.

.. list-table:: Balance windows (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - All ports close for ``R``
     - Within the insertion delay
   * - ``clk``
     - SS
     - 172.2 (``tin_data[72]`` hold) to 363.7 (``sld_valid`` setup)
     - 189.0 to 283.6
   * - ``clk``
     - FF
     - 121.9 (``tin_data[72]`` hold) to 386.6 (``sld_valid`` setup)
     - 121.9 to 178.5
   * - ``cfg_clk``
     - SS
     - 100.3 (``reg_wdata[5]`` hold) to 2057.3 (``reg_addr[4]`` setup)
     - 137.1 to 178.9
   * - ``cfg_clk``
     - FF
     - 67.2 (``scan_in[12]`` hold) to 2483.5 (``reg_addr[4]`` setup)
     - 81.3 to 105.4

The table below gives the worst arc of each port group. Inputs show setup and hold, and outputs show clock-to-output
at the 4 fF port load of the specification. The window columns give the range of ``R`` over which the group meets its
budget.

.. list-table:: Port timing in the Liberty files (ps)
   :header-rows: 1
   :widths: 22 8 8 18 14 16 14

   * - Ports
     - Clock
     - Budget
     - SS worst arc
     - SS window
     - FF worst arc
     - FF window
   * - ``tin_`` inputs (118)
     - ``clk``
     - 450
     - setup 45.5, hold 164.2
     - 172.2 to 474.5
     - setup 1.9, hold 113.9
     - 121.9 to 518.1
   * - ``tin_ready``
     - ``clk``
     - 450
     - 503.2
     - from -16.8
     - 286.1
     - from -233.9
   * - ``tout_`` outputs (118)
     - ``clk``
     - 650
     - 460.2
     - from 140.2
     - 267.4
     - from -52.6
   * - ``tout_strobe``
     - ``clk``
     - 650
     - setup -106.1, hold 146.7
     - 154.7 to 426.1
     - setup -79.6, hold 98.2
     - 106.2 to 399.6
   * - ``sld_`` inputs (140)
     - ``clk``
     - 550
     - setup 56.3, hold 161.8
     - 169.8 to 363.7
     - setup 33.4, hold 108.8
     - 116.8 to 386.6
   * - ``sld_ready``
     - ``clk``
     - 550
     - 526.7
     - from 106.7
     - 299.8
     - from -120.2
   * - ``reg_`` inputs (42)
     - ``cfg_clk``
     - 2000
     - setup 912.7, hold 92.3
     - 100.3 to 2057.3
     - setup 486.5, hold 57.8
     - 65.8 to 2483.5
   * - ``reg_`` outputs (33)
     - ``cfg_clk``
     - 2000
     - 363.7
     - from -2606.3
     - 200.8
     - from -2769.2
   * - ``rst_n``
     - ``clk``
     - 400
     - setup -108.1, hold 139.8
     - 147.8 to 678.1
     - setup -82.9, hold 102.0
     - 110.0 to 652.9
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 2000
     - setup -52.2, hold 78.8
     - 86.8 to 3022.2
     - setup -39.9, hold 56.9
     - 64.9 to 3009.9
   * - ``scan_in`` 0 to 10
     - ``clk``
     - 400
     - setup -80.7, hold 159.5
     - 167.5 to 650.7
     - setup -62.8, hold 107.3
     - 115.3 to 632.8
   * - ``scan_out`` 0 to 10
     - ``clk``
     - 400
     - 456.3
     - from -113.7
     - 266.5
     - from -303.5
   * - ``scan_in`` 11 to 15
     - ``cfg_clk``
     - 2000
     - setup -28.3, hold 84.7
     - 92.7 to 2998.3
     - setup -24.4, hold 59.2
     - 67.2 to 2994.4
   * - ``scan_out`` 11 to 15
     - ``cfg_clk``
     - 2000
     - 312.0
     - from -2658.0
     - 175.6
     - from -2794.4

The scan figures are those of the functional view, in which ``scan_en`` and ``scan_mode`` are held at 0.

No port path starts or ends at an SRAM, so none of the figures above rests on the typical-only SRAM views. The
internal paths through the SRAMs do, and the block's own timing figures for them are estimates.

The block's own margins are thin for setup and modest for hold. At sign-off of the 1.4 layout, setup at SS is
+7.1 ps (the multiply stage of ``u_pipe.lane[0]``; 1.3: +15.6 ps) and hold at FF +9.3 ps, at a scan link in the STBC
buffer (``u_stbc.hold_sts[7]_reg/SI``; 1.3: +8.5 ps at an SRAM write-data pin). The ECO round repairs hold to 9 ps in
its own view, so that sign-off keeps at least +5 ps at FF. A chip-level timing run that reads the block flat, with
its netlist and SPEF, may find hold inside the block a few ps worse than the block alone did, from the chip's clock
at our pin and its own parasitics at the boundary; those 5 ps are the block's allowance for it. Such a run must
still time the block's internal hold paths, not only the Liberty model.

What version 1.2 changed
~~~~~~~~~~~~~~~~~~~~~~~~

In version 1.2 ``views/`` held the views of the clip-status ECO layout (``build/smap_clip/handoff/``, written by
``make clip-handoff`` with the same scripts as 1.1's), and ``smap_clip``'s rebuilt check held them to it (configuration and scripts at f4fe23b).

- No port, pin shape, pin order or outline changes: ``smap.lef`` is byte-equal to 1.1's, and ``smap_clip``'s
  frozen check holds ports, placement, pins, pin order and outline to 1.1's ``7_eco``.
- ``STATUS`` gains the sticky bits ``CLIPPED0`` to ``CLIPPED3`` (bits 9 to 12); the Interface document gives their
  set, clear and reset rules and their outcome where requests meet. Software that masks ``STATUS`` with the 1.1
  bits sees no change.
- Liberty: 491 of the pins' arcs in ``smap_ss.lib`` moved (the ECO run's views against 1.1's). The largest moves
  are on the register interface, up to 14.1 ps on ``reg_addr[1]``, whose decode now also selects the new status
  bits into ``reg_rdata[9..12]``; the arcs of the tone ports moved by at most 7.4 ps (``tout_strobe``). The
  port budgets of the top must be read again from these views.
- SDC: the port budgets' reference pin is the register nearest the tree's mean arrival, which the new flops moved
  for ``cfg_clk``; the budgets themselves are unchanged. The per-library-cell derate lines are now written sorted.
- Timing inside the block: hold at FF is +7.7 ps (1.1: +9.0 ps), at a scan link of the change; the 5 ps allowance for a flat
  chip-level run holds with 2.7 ps to spare. The release run's figures are in the README.

What version 1.3 changed
~~~~~~~~~~~~~~~~~~~~~~~~

Version 1.3 was a new synthesis and layout of the RTL with the clip status folded in, on 1.1's outline, pins, macro
placement and power grid, with each SRAM macro behind a clock gate of its own.

- No port, pin shape, pin order or outline changes: ``smap.lef`` is byte-equal to 1.1's and 1.2's. ``STATUS`` and
  every other register, output value, latency and rate are those of 1.2.
- Liberty: every pin's arcs moved, since every cell was placed and routed again (``smap_ss.lib`` against 1.2's: all
  490 pins; the largest moves are 143 ps on the clock-to-output of ``scan_out[1]``, 527.5 to 384.9 ps, 109 ps on the
  setup of ``reg_addr[1]`` and 105 ps on the clock-to-output of ``tin_ready``, 464.3 to 569.4 ps). The clock
  insertion delay at the registers fell (``clk`` at SS: largest 283.8 ps against 317.8 ps). The top's port budgets
  and its balance ``R`` had to be read again.
- SDC: the budgets are unchanged; each port delay's reference pin is again the register nearest the new tree's mean
  arrival, so the pin names in the SDC changed.
- Power: each SRAM macro is clocked through a gate of its own, and the steering macros are read once per 16-tone
  group. Over the workload window the block takes 53.9 mW at SS (1.2: 70.8 mW), of which 34.9 mW is in the six
  macros (34.0 mW of it the specification's allowance), and the static drop is 1.68% on each rail (1.2: 2.26% and
  2.51%). A chip-level power or drop analysis that assigned each macro a fixed power should lower the steering
  macros' Liberty part to about 0.17 mW each and the STBC macros' to their leakage in direct mode.
- Scan: each SRAM gate is held open by ``scan_mode`` like the register gates, so scan and memory tests see the
  macros clocked in every cycle.

What version 1.4 changes
~~~~~~~~~~~~~~~~~~~~~~~~

Version 1.4 is a new synthesis and layout of the RTL with two fixes, on the same outline, pins, macro placement and
power grid. ``views/`` holds the views of its layout, built by ``make handoff`` and copied by ``make views``;
``smap``'s rebuilt check holds them to the layout.

- Apply and core reset: a core reset no longer ends an apply handshake. An apply queued behind one that a core reset
  cuts is now armed, and ``APPLY_BUSY`` stays high until it is. An apply armed just before a core reset is armed
  again after the release if the core still sees its request. The Interface document gives the edges under
  Requests that meet.
- Strobes: a strobe whose tone could not begin its cycle 0 at the edge after the strobe, because the previous tone's
  ``ceil(16 / LANES)``-cycle slot had not ended, is now ignored and sets ``LATE_SYMBOL``, and the tone waits for the
  next strobe. In 1.3 such a tone left one or two cycles late with no status. A strobe sampled at or after the edge
  that begins the last cycle of the previous tone's slot behaves as in 1.3.
- No port, pin shape, pin order or outline changes: ``smap.lef`` is byte-equal to 1.3's. Registers, output values,
  latency and rate are otherwise those of 1.3.
- Liberty: every pin's arcs moved with the new layout (``smap_ss.lib`` against 1.3's: all 490 pins). The largest
  moves are 152.8 ps on the setup of ``reg_addr[1]`` (1,021.5 to 868.8 ps), 76.7 ps on the setup of
  ``tin_packet_start``, 68.8 ps on ``sld_data[39]`` and 67.3 ps on the clock-to-output of ``tout_ru[2]`` (422.8 to
  355.5 ps); the ``clk`` insertion moved by at most 6.4 ps. The top's port budgets and its balance ``R`` must be
  read again from these views; the tables above are those of the 1.4 views.
- SDC: the budgets are unchanged; the reference pins follow the new tree, so pin names in the SDC changed.
- Power and drop: 53.8 mW at SS over the workload window (1.3: 53.9 mW), 1.71% on VDD and 1.68% on VSS.

Clocks and resets
-----------------

- ``clk`` runs at 1.0 GHz and ``cfg_clk`` at 200 MHz, with no phase relation. Every crossing between them is inside
  the block.
- In scan shift both clocks run at 100 MHz.
- Both resets may change at any time. The block samples each on its own clock, through the first stage of a reset
  synchronizer, so the clock must run while the reset is asserted, and a reset must stay low for at least three
  cycles of its clock. At power-up ``cfg_rst_n`` must have been sampled low at four rising edges of ``cfg_clk``
  before ``rst_n`` is released.
- After ``rst_n`` alone, the block takes and drops tones until one with ``tin_packet_start``, and takes and drops
  steering words until one with ``sld_first``. The constellation mapper and the weight engine need no reset of
  their own.
- A reset of one domain alone leaves the other running. ``rst_n`` alone empties the tone pipeline, the STBC buffer
  control and the load port and returns the core's settings and status to their reset values, while register
  accesses go on. ``cfg_rst_n`` alone returns the staging registers to their reset values and drops an apply that
  the core has not armed, while tones and steering words go on. No port accepts a transfer while the logic behind
  it is in reset. The Interface document gives the edges, and its section on requests that meet gives the outcome
  of each reset against traffic on each port.
- The ``tout_`` outputs leave flops at the east edge with 650 ps of output delay. The IFFT's first butterfly takes
  them unregistered, so the chip must keep the wire from our pins to that logic inside the 650 ps budget it has
  given us.

Latency
-------

The tone pipeline's latency is 10 cycles (``LANES`` = 5), from the edge that begins the tone's cycle 0 to the edge
that presents it at the output. ``tout_valid`` of a symbol's first tone rises 11 edges after the edge that samples
``tout_strobe`` high. Every bench run prints the latency it measured in each mode and mode change, and sign-off's
goals hold the smallest and the largest at 10. In STBC mode only each symbol's first tone is measured, because the
rest wait in the read register for the strobe.

.. list-table:: Latency by mode (bench, RTL)
   :header-rows: 1

   * - Mode
     - Cycles
     - Bench runs
   * - Direct
     - 10
     - every run
   * - STBC
     - 10
     - ``test=stbc``, ``test=mode_switch``, ``test=apply_race``, ``test=core_reset``, ``test=errors``
   * - Multi-user RU maps
     - 10
     - ``test=mu``
   * - Spatial expansion
     - 10
     - ``test=mu``
   * - Direct to STBC, STBC to direct
     - 10
     - ``test=mode_switch``, ``test=apply_race``, ``test=errors``
   * - Direct to multi-user, multi-user to expansion, expansion to direct
     - 10
     - ``test=mu``

Scan
----

There are 16 chains. Chains 0 to 10 hold the ``clk`` registers and chains 11 to 15 the ``cfg_clk`` registers, so no
chain mixes the two clocks. ``scan_mode`` bypasses both reset synchronizers and opens every clock gate. The ASAP7
scan flop has only an inverting output, so a chain of odd length inverts the data. The chain lengths and their order
are in ``build/smap/reports/scan_chains.txt``. The synchronizer flops, those of the two reset
synchronizers included, are not on a chain.

Power
-----

The block's supplies are the M9 straps, which are its pins. M8 and M9 carry only the power grid, and signals stay on
M1 to M7. The static drop limit of 3% per rail is the block's own, and the chip's bump and package drop comes on top
of it. The drop was analysed with 5 mW in each 256x128 macro and 7 mW in each 2048x39 macro.

On the 1.4 layout ``7_eco`` (``runs/17_release_1_4.rst``) sign-off gave 53.8 mW at SS over the workload's traffic
window (34.9 mW of it in the SRAMs: the 34.0 mW allowance and 0.95 mW from their Liberty views; 2.6 mW in the clock
tree, 1.5 mW leakage) and a static drop of 1.71% (10.8 mV) on VDD, at a leaf clock buffer, and 1.68% (10.6 mV) on VSS,
at the SRAM ``u_steer.gen_row[3].u_ram``. Both are estimates, because the SRAM power is the specification's figure
plus the views' own. In 1.1 and 1.2 the figures were 70.8 mW, 2.26% and 2.51%.

SRAM views
----------

Both SRAM types have only a typical Liberty view and no layout. Our timing carries a 10% derate on them, their power is
the specification's figure, and DRC and LVS take them as black boxes. Every figure that rests on them, the internal
paths through them, the power and the drop, is an estimate. No port path starts or ends at an SRAM.
