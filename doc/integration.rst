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

The figures in the rest of this section come from the release views in ``views/`` of version 1.1. The release run
of ``runs/13_release_1_1.rst`` (a fresh clone of ``814bf63``, ``make signoff`` with an empty build) built them from its
``7_eco``, and ``make views`` in the same build copied them into ``views/``. Sign-off's rebuilt check found the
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
     - 205.7
     - 317.8
     - 130.5
     - 201.4
   * - ``cfg_clk``
     - 136.3
     - 187.3
     - 80.7
     - 118.9

On the falling edge the ranges are 221.1 to 357.2 ps (``clk``) and 145.6 to 196.6 ps (``cfg_clk``) at SS, and
136.3 to 210.4 ps and 83.3 to 126.1 ps at FF.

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
     - 183.4 (``tin_data[48]`` hold) to 391.4 (``sld_valid`` setup)
     - 205.7 to 317.8
   * - ``clk``
     - FF
     - 123.1 (``tin_data[48]`` hold) to 409.2 (``tout_strobe`` setup)
     - 130.5 to 201.4
   * - ``cfg_clk``
     - SS
     - 95.0 (``reg_wdata[11]`` hold) to 1993.2 (``reg_addr[0]`` setup)
     - 136.3 to 187.3
   * - ``cfg_clk``
     - FF
     - 66.1 (``reg_wdata[11]`` hold) to 2450.0 (``reg_addr[0]`` setup)
     - 80.7 to 118.9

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
     - setup -23.3, hold 175.4
     - 183.4 to 543.3
     - setup -34.0, hold 115.1
     - 123.1 to 554.0
   * - ``tin_ready``
     - ``clk``
     - 450
     - 470.2
     - from -49.8
     - 276.2
     - from -243.8
   * - ``tout_`` outputs (118)
     - ``clk``
     - 650
     - 472.4
     - from 152.4
     - 261.7
     - from -58.3
   * - ``tout_strobe``
     - ``clk``
     - 650
     - setup -123.0, hold 155.2
     - 163.2 to 443.0
     - setup -89.2, hold 108.8
     - 116.8 to 409.2
   * - ``sld_`` inputs (140)
     - ``clk``
     - 550
     - setup 28.6, hold 161.2
     - 169.2 to 391.4
     - setup 8.6, hold 111.4
     - 119.4 to 411.4
   * - ``sld_ready``
     - ``clk``
     - 550
     - 482.4
     - from 62.4
     - 285.5
     - from -134.5
   * - ``reg_`` inputs (42)
     - ``cfg_clk``
     - 2000
     - setup 976.8, hold 87.0
     - 95.0 to 1993.2
     - setup 520.0, hold 58.1
     - 66.1 to 2450.0
   * - ``reg_`` outputs (33)
     - ``cfg_clk``
     - 2000
     - 351.9
     - from -2618.1
     - 194.5
     - from -2775.5
   * - ``rst_n``
     - ``clk``
     - 400
     - setup -97.2, hold 126.7
     - 134.7 to 667.2
     - setup -73.0, hold 91.9
     - 99.9 to 643.0
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 2000
     - setup -42.6, hold 68.4
     - 76.4 to 3012.6
     - setup -34.4, hold 51.2
     - 59.2 to 3004.4
   * - ``scan_in`` 0 to 10
     - ``clk``
     - 400
     - setup -70.4, hold 164.1
     - 172.1 to 640.4
     - setup -62.2, hold 108.6
     - 116.6 to 632.2
   * - ``scan_out`` 0 to 10
     - ``clk``
     - 400
     - 533.7
     - from -36.3
     - 320.8
     - from -249.2
   * - ``scan_in`` 11 to 15
     - ``cfg_clk``
     - 2000
     - setup -31.0, hold 84.2
     - 92.2 to 3001.0
     - setup -24.8, hold 55.1
     - 63.1 to 2994.8
   * - ``scan_out`` 11 to 15
     - ``cfg_clk``
     - 2000
     - 332.6
     - from -2637.4
     - 189.8
     - from -2780.2

The scan figures are those of the functional view, in which ``scan_en`` and ``scan_mode`` are held at 0.

No port path starts or ends at an SRAM, so none of the figures above rests on the typical-only SRAM views. The
internal paths through the SRAMs do, and the block's own timing figures for them are estimates.

The block's own margins are thin for setup and modest for hold. At sign-off of the 1.2 release layout, setup at SS
is +2.6 ps (the multiply-add of ``u_pipe.lane[1]``) and hold at FF +7.7 ps (``clipped_sticky[0]_reg/SI``, a scan
link of the clip-status change; in 1.1, +9.0 ps at ``u_steer.gen_row[0].u_ram.u_ram/wd_in[55]``, an SRAM
write-data pin). The ECO rounds repair hold to 9 ps in their own view, so that sign-off keeps at least +5 ps at
FF. A chip-level timing run that reads the block flat, with its netlist and SPEF, may find hold inside the block a few
ps worse than the block alone did, from the chip's clock at our pin and its own parasitics at the boundary; those
5 ps are the block's allowance for it. Such a run must still time the block's internal hold paths, not only the
Liberty model.

What version 1.2 changes
~~~~~~~~~~~~~~~~~~~~~~~~

From version 1.2 ``views/`` holds the views of the clip-status ECO layout (``build/smap_clip/handoff/``, written by
``make clip-handoff`` with the same scripts as 1.1's), and ``smap_clip``'s rebuilt check holds them to it.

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

The tone pipeline's latency is 10 cycles (``LANES`` = 5), from the edge that takes a tone at the input to the edge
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

On the release layout ``7_eco`` (``runs/13_release_1_1.rst``) sign-off gave 70.8 mW at SS over the workload's
traffic window (51.1 mW of it in the SRAMs, 3.0 mW in the clock tree, 1.5 mW leakage) and a static drop of 2.26%
(14.2 mV) on VDD and 2.51% (15.8 mV) on VSS, both at the same SRAM, ``u_steer.gen_row[3].u_ram``. Both are estimates,
because the SRAM power is the specification's figure.

SRAM views
----------

Both SRAM types have only a typical Liberty view and no layout. Our timing carries a 10% derate on them, their power is
the specification's figure, and DRC and LVS take them as black boxes. Every figure that rests on them, the internal
paths through them, the power and the drop, is an estimate. No port path starts or ends at an SRAM.
