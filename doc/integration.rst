Integration notes
=================

These notes are for the chip team that places ``smap`` in the baseband. The ports and registers are in the
Interface document, and the sizes and budgets behind them in the specification.

Views
-----

``make handoff`` writes the views into ``build/smap/handoff/`` from the finished layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``smap.gds``
     - Cells kept as instances. The fakeram macros are black boxes, because the kit ships no layout for them.
   * - Abstract
     - ``smap.lef``
     - Pins on M4 to M7 at the edges, supply pins on M9.
   * - Timing
     - ``smap_ss.lib``, ``smap_ff.lib``
     - Each written in a session with one corner loaded, from constraints without a driving cell.
   * - Netlist
     - ``smap.v``
     - Taps and fillers left out.
   * - Parasitics
     - ``smap_ss.spef``, ``smap_ff.spef``
     - The kit has one RC rule set, so both files hold the same extraction.
   * - Constraints
     - ``smap_func.sdc``, ``smap_shift.sdc``
     - One per mode.

Both SRAM types have only a typical Liberty view. Our timing carries a 10% derate on them, and every figure that rests
on them is an estimate.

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
- The ``tout_`` outputs leave flops at the east edge with 650 ps of output delay. The IFFT's first butterfly takes
  them unregistered, so the chip must keep the wire from our pins to that logic inside the 650 ps budget it has
  given us.

Latency
-------

The tone pipeline's latency is 10 cycles (``LANES`` = 5). ``tout_valid`` of a symbol's first tone rises 11 edges
after the edge that samples ``tout_strobe`` high. The testbench measures the same 10 cycles in every mode.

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
