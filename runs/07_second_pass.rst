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
   * - detailed route (flow extraction, 25 ps hold uncertainty at the SRAM clock pins)
     - +8.5
     - -5.5
     - 0 router violations, 0 antenna violations
   * - final (flow extraction, sign-off constraints)
     - +8.5
     - -1.3
     - rows filled, clock slew 49.3 ps at TT
   * - ECO round
     - +8.5
     - -1.3
     - no setup or electrical miss, layout kept
   * - sign-off (its own extraction)
     - +8.5
     - +0.3
     - every check passes; IR VDD 2.25%, VSS 2.50%; port registers within 40.1 ps

The flow's hold figure after routing keeps 25 ps of hold uncertainty at the SRAM clock pins, so its -5.5 ps is at
``u_stbc.u_stream0_ram.u_ram/wd_in[37]`` against that margin. With the sign-off constraints, the flow's extraction
left one endpoint at -1.3 ps at FF (``tin_valid`` to ``u_tone_in.packet_seen_reg``). The ECO round's routed repair,
which would have buffered it, stopped::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew651/Y' and net 'net645' at grid
  (134235, 209475): found route to 1 pins, expected 15

so the round now starts a routed repair only for electrical misses and leaves hold to sign-off. The signoff
command's own extraction puts that path at +12.1 ps at SS and its worst hold at +0.3 ps at FF, on a scan path::

  hold/func/FF: 0.000294 ns (at least 0), u_steer.incoming_data[119]_reg/QN to tout_data[56]_reg/SI
  setup/func/SS: 0.008505 ns (at least 0), u_pipe.lane[1].u_lane.digit[0].imag_first[17]_reg/QN to
    u_pipe.lane[1].u_lane.real_carry[12]_reg/D
  port_skew/func/SS/clk: 0.040083 ns (at most 0.05), tout_valid_reg/CLK at 0.389, mean 0.3489
  drop/VDD: 2.2516 % (at most 3), 14.2 mV at u_steer.gen_row[3].u_ram.u_ram (149.57, 182.304)
  drop/VSS: 2.5043 % (at most 3), 15.8 mV at u_steer.gen_row[3].u_ram.u_ram (149.57, 182.304)
  slew/func/SS: 0 pins over; worst _52523_/B1 0.2931 ns (at most 0.32)

The first whole run (``--record``) failed only on the pending rows of the first pass, under which nothing failed
any more: slack, clocks, electrical, ir and record. With those rows removed, a second whole run gave
``SIGNOFF PASS smap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check
comparing 20 figures against ``runs/signoff.csv``. The project's own checks (``checks/run_all.sh``) passed 6 of 6: floorplan, X, reset
synchronizer, scan flush of 16 chains, stage slack (multiply 8.5, add 15.5, rotate 74.2, round 52.5 ps) and SLVT
share (4.2%).

The stages from synthesis to global route of this layout ran at 4 threads in side builds, and their databases were
taken over for detailed routing and the later stages at 8 threads. A clean ``make`` runs every stage at 8 threads,
which was not done in this pass.
