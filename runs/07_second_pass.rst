Second full pass
================

This pass rebuilt the block from synthesis with the RTL changes of the second plan review (``sld_first``, the
protected load set, ``DISCARD_LOAD``, synchronous reset assertion and the drop of a cut packet after a core reset),
and with a fix in the flow for each miss of the first routed sign-off (``06_first_signoff.rst``).

Power grid
----------

The first layout's VSS drop of 4.39% was not in the lanes, as first read, but just south of the steering macros.
The drop map of the first run, by 20 um square, rose from 2 to 6 mV along the south edge to 21 to 28 mV in the band
at y = 120 to 150 um, right under the macros' south edge at y = 140.4 um. The current file of that run shows why::

  M6-M7  117.72 147.42  2.1e-03 A      (via at the macro's south edge)
  M7-M7  117.72 142.80 -> 147.42  2.5e-03 A
  M6-M6  96.12 -> 97.146 147.42  1.2e-03 A

The macro grid owned M6 over each SRAM but had no M6 straps of its own, so the core's M6 stopped at the halo and the
M5 straps over the macro were the only path out. Each steering macro's 8 mA ran along 84 um of 0.12 um M5 to the
macro's edge, and there the vias and M7 straps of a single crossing carried 2 mA each.

The macro grid now has M6 straps at the core's pitch (10.8 um) and connects them to M7. With M7 at 21.6 um, the east
steering macro was crossed by no VDD strap, and ``check_power_grid`` stopped on an unconnected instance::

  [WARNING PSM-0039] Unconnected instance u_steer.gen_row\[3\].u_ram.u_ram/VDD at location (149.570um, 182.304um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

M7 therefore runs at 10.8 um for each net, so that every macro (16.7 um wide or more) sees both. Both nets are then
connected, and the macro M6 straps keep 1.5 um from the core M6 ends at each halo. Placement is unchanged by the
grid: the previous netlist gave the same slack after global placement (-22.1 ps) on the new grid as on the old.

Scan mode net
-------------

``repair.tcl`` now keeps the case on ``scan_mode`` lifted through ``repair_design``, so its net gets a buffer tree.
On the previous routed layout a trial ECO that lifted the case in the same way buffered it with 5 buffers
(``RSZ-0038 Inserted 5 buffers in 1 nets``).

Port register skew
------------------

The three late port registers of the first layout sat behind far-sink repeaters that hang below a leaf buffer, so
they arrived one buffer delay after the rest. Two cures were tried.

- Repeaters fed from the leaf buffer's input, beside the buffer instead of after it. With the previous netlist
  (estimated parasitics) the worst port register came from 60.8 to 32.2 ps of the mean. In this pass, though, the
  long wire from the higher tree level out to each repeater made its sinks later, not earlier, once global routes
  gave the clock wires their real length: the repeater-fed registers arrived 40 to 115 ps after the mean of 401 ps,
  and global route and repair ended at -25.9 ps (TNS -1,481.8 ps), with the worst path launched from a late
  crossbar register (``u_pipe.u_xbar.ru[0]_reg`` at 515.7 ps).
- Repeaters below the leaf buffer as before, and every port register more than 25 ps after the port registers' mean
  moved up one tree level, onto the net that feeds its buffer or repeater. 117 registers moved, all 384 port
  registers lie within 38.6 ps of their mean after the tree (estimate), clock slew stays at 56.2 ps at TT, and
  global route and repair end at +11.3 ps setup and +9.8 ps hold.

The second is kept. The first was stopped in its detailed route. The second's clock tree and global route were run
at 4 threads beside it and their databases taken over for detailed routing at 8 threads.

ECO stage
---------

The first ECO round on the routed database (repair_design, repair_timing with a 10 ps hold margin, incremental
global route, detailed route) added 1,010 hold buffers and then rerouted the whole block, with 670,204 router
markers after 30% of the first pass and 1,464,193 at 90%. It was stopped. The ECO is now a stage of its own,
``7_eco``, read by hand-off and sign-off:

- setup misses are mended by threshold swaps only (``repair_timing -sequence vt_swap``), which keep every wire;
- only hold or electrical misses lead to the routed repair, with a 4 ps hold margin;
- the stage reads the final stage's SPEF instead of extracting, since extraction drops the router's patches from
  the database that it then writes.

A threshold swap on a database without global routes crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``), so the swaps run between
``global_route -start_incremental`` and ``-end_incremental``. On the first routed layout the stage swapped 2 cells
and took setup from -3.0 to +2.8 ps with no wire changed.

Synthesis
---------

The new netlist came out of ABC with a deeper row adder, although no arithmetic RTL had changed::

  global_place: setup WNS -106.4 ps, TNS -2182.7 ps, hold WNS -13.3 ps
  repair: setup WNS -47.2 ps, TNS -288.9 ps, hold WNS -10.5 ps
  -47.2  u_pipe.add_phase[1]_reg -> u_pipe.u_adder.with_partial.partial_imag[30]_reg/D, 35 cells

The previous netlist gave -22.1 and 0.0 ps at the same stages. The final adders reach ABC as 31-bit ripple chains
from Yosys's generic ``$lcu`` map, and ABC's restructuring of them moved with unrelated logic. The ABC delay target
(``-D``) was tried first and changes nothing, because the flow's ABC script does not use it. Mapping ``$lcu`` as a
Kogge-Stone prefix adder before the generic map gave::

  global_place: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS -11.4 ps
  repair: setup WNS 8.0 ps, TNS 0.0 ps, hold WNS -11.4 ps

for 48,837 synthesized cells and 0.2% more cell area. The run without the prefix adders was stopped after the tree
(setup -88.7 ps).

Clock tree
----------

With the new placement two steering SRAMs shared BUFx12 leaves, and their clock pins reached 60.2 ps of slew at TT,
which stopped the flow's own clock slew gate. The buffers that drive a macro clock pin are now BUFx24, and the worst
clock slew after the tree is 56.2 ps at TT.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - detailed placement
     - +8.0
     - -11.5
     - 48,664 cells, 4.3% SLVT, utilization 56.3%
   * - clock tree
     - +0.6
     - +9.8
     - clock slew 56.2 ps at TT, port registers within 38.6 ps of their mean
   * - global route and repair
     - +11.3
     - +9.8
     - no overflow
