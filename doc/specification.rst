Wellspring-SMAP specification
=============================

The block is the transmit spatial mapper of the 160 MHz radio in a Wi-Fi access point baseband SoC. The SoC has
three 4x4 radios with a mapper each, and this instance, serving the 160 MHz radio, is the full-size one. It sits
between the constellation mapper and the four IFFTs of its radio.

Each transfer brings one tone of four space-time-stream (STS) samples. The block optionally Alamouti-encodes the tone
(STBC, at up to 80 MHz), multiplies it by the 4x4 steering matrix of its RU and 16-tone group, rotates each transmit
chain by its cyclic shift and sends one tone of four transmit-chain samples to the IFFTs, in tone order. Every output
matches the reference model bit for bit in every mode.

The channel needs 2048 tones every 13.6 us, which is 150.6 Mtones/s. At the planned four multiply lanes the block
takes a tone every four cycles of its 1.0 GHz clock, which is 250 Mtones/s. The IFFTs time their symbols from a
strobe and rely on a fixed latency from our entry register to our output register, so the latency is the same in
every mode and is frozen at RTL freeze.

The block is one flat level, ``smap``, in ASAP7. It is closed at 1.0 GHz at SS, 0.63 V and 100 C, with about 50,000
standard cells and six SRAM macros. Everything seen at the ports and registers is given in the Interface document
and is not repeated here.

Function and data flow
----------------------

A tone enters on the west edge through the tone input register. In direct mode that register is the entry register
of the pipeline. In STBC mode the tone is written into the STBC buffer, and the buffer's read register becomes the
entry register. From the entry register the tone's RU index selects an RU map entry, the crossbar routes the STS
samples to the matrix columns, and the multiply lanes form the 16 products ``Q[r][c] * u[c]``. The adder tree sums
each row, the rotator applies the chain's cyclic shift, and the output register on the east edge sends the tone.

The steering coefficients come from the steering store on the north edge, read once per tone into the 512-bit
matrix register. Settings arrive on the register port on the south edge in the ``cfg_clk`` domain and cross to the
core through an apply handshake.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Contents
     - Clock
   * - ``smap``
     - Top level. Instantiates the units below and has the parameter ``LANES`` (3 to 6, planned 4).
     - both
   * - ``smap_tone_in``
     - Tone input register, ``tin_ready`` flop, input-side mode, the ``tout_strobe`` register, the release of a
       symbol's first tone by the strobe, and the drop of tones after a core reset until the first packet start.
     - ``clk``
   * - ``smap_stbc``
     - Alamouti encoder, two ``smap_sram_2048x39``, the write and read schedule, and the read register, which is
       the entry register in STBC mode and holds a first tone until the strobe.
     - ``clk``
   * - ``smap_steer_store``
     - Four ``smap_sram_256x128``, bank schedule, load port skid buffer, ``sld_ready`` flop, set-complete bits and
       the wait for a load's first word.
     - ``clk``
   * - ``smap_pipe``
     - The tone pipeline. Holds ``smap_matrix``, ``smap_xbar``, the ``smap_lane`` copies, ``smap_adder``,
       ``smap_csd``, ``smap_rotator`` and ``smap_tone_out``.
     - ``clk``
   * - ``smap_matrix``
     - 512-bit steering matrix register and the per-lane coefficient select.
     - ``clk``
   * - ``smap_xbar``
     - Active RU map lookup and the per-RU sample crossbar.
     - ``clk``
   * - ``smap_lane`` (``LANES`` copies)
     - Complex multiply of a 13-bit sample by a 16-bit coefficient.
     - ``clk``
   * - ``smap_adder``
     - Per-row adder tree and partial-row accumulate, rounding half up from 14 to 2 fraction bits.
     - ``clk``
   * - ``smap_csd``
     - Per-chain phase index, quarter-wave table, phasor.
     - ``clk``
   * - ``smap_rotator``
     - Complex rotate, rounding half up to integer, saturation to 12 bits.
     - ``clk``
   * - ``smap_tone_out``
     - Output collection and output register.
     - ``clk``
   * - ``smap_settings``
     - Core side of the apply. Armed and active settings, request synchronizer and acknowledge, ``CORE_RESET``,
       sticky bits.
     - ``clk``
   * - ``smap_regs``
     - Register port, staging registers, transfer register, request side of the apply, ``STATUS`` and its
       synchronizers.
     - ``cfg_clk``
   * - ``smap_sram_2048x39``
     - Wrapper of ``fakeram7_2048x39``.
     - ``clk``
   * - ``smap_sram_256x128``
     - Wrapper of ``fakeram_256x128``.
     - ``clk``
   * - ``smap_clock_gate``
     - Wrapper of the ICG cell, with the reset and ``scan_mode`` forcing the clock on.
     - either
   * - ``smap_sync``
     - Two-flop synchronizer.
     - either
   * - ``smap_reset_sync``
     - Reset synchronizer, synchronous assertion and release, with ``scan_mode`` bypass.
     - either

Each setting is used from a register that changes only at a packet start. In the pipeline a tone meets the steering
set in cycle 0 and the RU map and shifts in cycle 1, and the mode decides which register is the entry register. For
the tone that carries ``tin_packet_start`` these stages use the armed settings, which become the active settings as
that tone leaves the entry register.

Tone rate
---------

A 160 MHz symbol has 2048 tones and lasts 13.6 us, so the channel needs

``2048 / 13.6 us = 150.6 Mtones/s``

and we take 151 Mtones/s as the target. A tone needs 16 complex products. With ``LANES`` lanes it takes
``T = ceil(16 / LANES)`` cycles, and the rate at 1.0 GHz is ``1000 / T`` Mtones/s.

.. list-table:: Rate by lane count
   :header-rows: 1

   * - ``LANES``
     - Cycles per tone ``T``
     - Rate (Mtones/s)
     - Margin over 151
   * - 3
     - 6
     - 166.7
     - 10%
   * - 4
     - 4
     - 250.0
     - 66%
   * - 5
     - 4
     - 250.0
     - 66%
   * - 6
     - 3
     - 333.3
     - 121%

Five lanes cost a lane and buy no rate over four. Three lanes meet the rate with 10% to spare.

The workload run strobes each symbol as soon as the previous one has left, so it measures the block's own rate. Each
symbol then also spends the latency and the strobe register's cycle, under 0.2% of a 2048-tone symbol at any lane
count. In the SoC the IFFT strobes every 13.6 us.

Cycle budget and latency
------------------------

Product ``p = 4r + c`` (row ``r``, column ``c``) is computed in phase ``p / LANES`` on lane ``p % LANES``, with
integer division. Phase ``j`` of a tone takes cycle ``3 + j``. At four lanes lane ``c`` always takes column ``c``, so
the crossbar moves samples, not coefficients, and each matrix bit feeds one lane's select.

Cycles are counted from the tone's cycle 0. It begins at the edge that takes the tone into the entry register (at
the input in direct mode, into the read register in STBC mode), unless the tone waits there for its strobe or for the
end of the previous tone's ``T``-cycle slot. Edge ``E(k)`` ends cycle ``k - 1``. Phase ``j`` runs from 0 to
``T - 1``, and row ``r`` ends in phase ``d(r) = (4r + 3) / LANES``.

.. list-table:: Stages of one tone
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Logic
     - Register that ends it
   * - 0
     - Steering read address (the armed set for a packet start), RU index range compare
     - Entry capture of samples and tone information, active settings, ``ru_error`` (``E1``)
   * - 1
     - RU map lookup and crossbar, steering macros read
     - Column register and matrix register (``E2``), with no logic in front of the matrix register
   * - ``2 + j``
     - Lane coefficient and sample select
     - Lane input registers (``E(3 + j)``)
   * - 3
     - CSD phase index ``(k * n[r]) mod 256``
     - Phase index register (``E4``)
   * - ``3 + j``
     - Multiply: radix-4 Booth terms and carry-save tree
     - Lane product registers, carry-save form (``E(4 + j)``)
   * - ``4 + j``
     - Add: final add of each product, row accumulation with the rounding constant ``2^11`` in the tree, and the
       quarter-wave lookup
     - Rotator input register and partial-row register (``E(5 + j)``)
   * - ``5 + d(r)``
     - Rotate: Booth terms and carry-save tree of ``y * (C - jS)`` with ``2^15`` in the tree
     - Rotator carry-save register (``E(6 + d(r))``)
   * - ``6 + d(r)``
     - Round: final add, rounding and saturation
     - Output collection, or the output register for the last row (``E(6 + T)``)

The last row ends in phase ``T - 1``, so the output register loads at edge ``E(6 + T)`` and the latency is

``L = T + 6``

with four arithmetic stages: multiply, add, rotate and round. Splitting each product and each rotation between a
carry-save tree and a final add lets every stage close within the 0 to 150 ps window, where three stages (a whole
multiply, a whole row sum, a whole rotation) do not: at SS a complex multiply with its final add is about 0.85 ns,
the row sum about 0.5 ns and the rotation with saturation about 1.0 ns, so the add stage would keep 400 ps or more.

.. list-table:: Latency by lane count
   :header-rows: 1

   * - ``LANES``
     - Phase in which rows 0 to 3 end
     - Rotators
     - Latency ``L``
   * - 3
     - 1, 2, 3, 5
     - 1
     - 12
   * - 4
     - 0, 1, 2, 3
     - 1
     - 10
   * - 5
     - 0, 1, 2, 3
     - 1
     - 10
   * - 6
     - 0, 1, 1, 2
     - 2
     - 9

At three, five and six lanes some rows' products span two phases, and the add stage keeps the partial row. At six
lanes rows 1 and 2 end in the same phase, so that count needs two rotators.

The matrix register loads once per tone and is read for ``T`` phases, which is exactly the interval between tones, so
it needs no second copy.

The block is built with ``LANES`` = 5 (see Sizes from trial synthesis), so ``L`` = 10 cycles. The latency is the
same in every mode, because the stages after the entry register are the same in direct and STBC mode, and the
testbench measures 10 in each of its twelve runs. It is within the bound of 13 cycles.

The strobe is registered once, in a flop placed at its east pin. A waiting first tone begins its cycle 0 at the edge
after the strobe register loads, so ``tout_valid`` of that tone rises ``L + 1`` edges after the edge that samples the
strobe. The release is decided from the registered strobe and the slot counter, which must show the previous tone's
slot ending by that edge, else the strobe is ignored. The registered strobe has a full cycle to cross the block to
the entry register.

Arithmetic widths and rounding
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Value
     - Bits
     - Fraction bits
     - Derivation
   * - Lane sample ``u``
     - 13
     - 0
     - Inputs lie in -2048 to 2047. The Alamouti negation of -2048 gives +2048, which needs a 13th bit.
   * - Coefficient ``Q``
     - 16
     - 14
     - As loaded, range -2 to just under 2.
   * - Real product
     - 28
     - 14
     - ``|u * Q| <= 2^11 * 2^15 = 2^26``.
   * - Complex product part
     - 29
     - 14
     - A sum or difference of two real products, ``|x| <= 2^27``, and +2^27 can occur.
   * - Row sum ``v``
     - 31
     - 14
     - Four products, ``|v| <= 2^29``. Adding the rounding constant ``2^11`` stays inside 31 bits.
   * - Rounded sum ``y``
     - 19
     - 2
     - ``floor((v + 2^11) / 2^12)`` drops 12 bits, ``|y| <= 2^17``.
   * - Phasor ``C``, ``S``
     - 16
     - 14
     - ``q[64] = 16384 = 2^14`` needs 16 bits signed.
   * - Rotated value ``z``
     - 33
     - 16
     - ``|z| <= 2^17 * max(|C| + |S|) = 2^17 * 23170``, under ``2^32``.
   * - Output
     - 12
     - 0
     - ``floor((z + 2^15) / 2^16)``, then saturated to -2048 to 2047.

Both roundings are half up, by adding half an output step and taking the floor. The row sum is exact, so the order in
which lanes and phases add up does not change any output.

Memories
--------

Both memory types have only typical Liberty views. Their timing carries a 10% derate, and figures that rest on them
are estimates. Each macro reads in 218 ps from its clock (240 ps with the derate) and needs 50 ps of setup and hold on
its inputs. The sizes below are those of the platform's LEF files.

STBC buffer
~~~~~~~~~~~

Two ``fakeram7_2048x39`` macros (20.33 by 166.60 um) form the buffer, one for each spatial stream. Each holds two
symbols of up to 1024 tones, which is enough because STBC runs at 80 MHz at most. The address is the symbol's parity
and the tone's position within its symbol.

.. list-table:: STBC word packing
   :header-rows: 1

   * - Bits
     - Stream 0 macro
     - Stream 1 macro
   * - 23 to 0
     - Sample, I in 11 to 0, Q in 23 to 12
     - Sample, same layout
   * - 34 to 24
     - Tone index
     - Bits 30 to 24 RU index, 34 to 31 unused
   * - 37 to 35
     - ``packet_start``, ``symbol_end``, ``symbol_start``
     - Unused
   * - 38
     - Unused
     - Unused

Both macros are written for every input tone in STBC mode, also with one spatial stream, because the RU index lives
in the stream 1 macro.

The schedule lets each input symbol have one symbol period, as in direct mode:

- Output symbol ``2m`` reads tone ``k`` as soon as input symbol ``2m+1`` has stored tone ``k``. Input ``2m+1`` is
  therefore written while output ``2m`` is read.
- Every output tone reads both symbols of its stream (``x(2m)`` and ``x(2m+1)``), so a tone slot needs two reads and
  one write on each single-port macro. A tone slot is ``T`` cycles, at least three, so the accesses fit at every lane
  count. At six lanes they fill the slot.
- A write of symbol ``2m+2`` tone ``k`` waits until output symbol ``2m+1`` has read tone ``k``, since it overwrites
  ``x(2m)``.
- The first of the two reads waits in a partner register. The encoder forms the four 13-bit STS samples from the
  second read and the partner register, and they pass through a hold register into the read register. The read
  register is the entry register, so STBC tones enter the pipeline in the same form as direct ones.

A packet in STBC mode has an even number of symbols. An input symbol longer than 1024 tones sets ``STBC_OVERFLOW``.

Steering store
~~~~~~~~~~~~~~

Four ``fakeram_256x128`` macros (16.72 by 84.00 um) form the store, one for each antenna row. The address is the set
(1 bit) and the group (7 bits, ``tone[10:4]``). A word holds the four coefficients of one row for one 16-tone group,
and each macro holds two sets of 128 groups.

- All four macros are read together for a tone, with the address from cycle 0, unless the tone's group and set
  are those of the last read (from version 1.3, section "Version 1.3: SRAM access power"). Reads have priority and
  never stall.
- Load words enter a skid buffer three words deep (incoming, spare and write registers), so that ``sld_ready`` can
  come from a flop and still take a word in every cycle that the macros can write one. A word is written into its
  row's macro in a cycle without a tone read. At four lanes that leaves three cycles in four, and at six lanes two in
  three, so a full set of 512 words loads in at most 768 cycles while tones run at full rate. A buffer two words deep
  took only two words in three cycles with no tone reads at all, and one word in two cycles behind tone reads.
- The load port writes only the load set, which is the set that is neither active nor armed. While the armed set
  differs from the active set there is no load set and ``sld_ready`` stays low.
- A load is kept from a word with ``sld_first`` to a word with ``sld_last``. After a core reset, a change of the
  active set or a discard, words are taken and dropped until one with ``sld_first`` arrives, so the set is never
  marked complete over a load whose first words were lost. Dropped words never enter the skid buffer. The load
  state is two flops at the port, one that records the first word and one that holds the previous active set to see
  a change, so ``sld_first`` and ``sld_last`` feed only shallow logic into flops.
- ``sld_last`` marks the set complete in a status bit, and a complete load set closes the port until it is applied
  or discarded (``CONTROL`` bit ``DISCARD_LOAD``), so the engine cannot overwrite a finished set before software has
  used it. The set that stops being active is freed at once. The set in use is a staged setting like mode, shifts
  and RU map, so all of them change together at a packet start.

Clocks, resets and crossings
----------------------------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 200 MHz, asynchronous to it. Both enter on the south edge.

Settings and apply
~~~~~~~~~~~~~~~~~~

A setting passes through four copies.

.. list-table::
   :header-rows: 1

   * - Copy
     - Clock
     - Reset
     - Loads when
   * - Staging registers
     - ``cfg_clk``
     - ``cfg_rst_n``
     - A register write. Staging writes never wait.
   * - Transfer register
     - ``cfg_clk``
     - none
     - An apply request starts.
   * - Armed settings
     - ``clk``
     - ``rst_n``
     - The core takes a request.
   * - Active settings
     - ``clk``
     - ``rst_n``
     - A packet-start tone leaves the entry register.

An apply runs as a four-phase handshake:

1. The write of ``APPLY`` loads the transfer register and raises the request flop. If a request is in flight the
   apply is queued instead, and it starts with the staging values of that moment once the handshake completes.
2. The request crosses to ``clk`` through ``smap_sync``. The core copies the transfer register into the armed
   settings and raises its acknowledge flop. It holds off the copy from the edge after the one that takes a
   packet-start tone until the edge after the one at which that tone leaves the entry register.
3. The acknowledge crosses back through ``smap_sync``, and the request falls.
4. The core sees the request low and lowers the acknowledge. The request side sees it low, and the apply is done.

The acknowledge flop has no reset. It rises only on a copy and falls only once the core sees the request low, so a
core reset never ends a handshake early and each acknowledge answers its own request. A core reset clears the armed
settings and sets ``CORE_RESET``. While ``CORE_RESET`` is set the core copies a request that it still sees high even
if it acknowledged that request before the reset, because the transfer register cannot change until the acknowledge
has been seen low. At power-up the acknowledge takes its first value at the third ``clk`` edge after the configuration
reset has driven the request low, which the power-up order of the resets places before the core leaves reset.

The transfer register also carries the apply's ``CLEAR_STICKY`` and ``DISCARD_LOAD`` bits, which act in the core at
the edge that arms the apply. The copy from the transfer register is a qualified crossing. The transfer register
changes only when a request starts, and the core copies at least two ``clk`` edges after the request reaches its
synchronizer. The paths from the transfer register and the request flop into the core are bounded by
``set_max_delay`` of one core period (1.0 ns), with the hold check removed, which leaves a full core period of margin
before the copy.

After ``cfg_rst_n`` a new request is raised only once the synchronized acknowledge is low, so a stale acknowledge can
never complete it. Status bits kept in the core cross back through two-flop synchronizers, one per bit. Each bit is
meaningful alone, so a read that sees neighbouring bits from different cycles is correct.

Resets
~~~~~~

Each reset enters ``smap_reset_sync`` in its own domain at the D pin of the first stage only, so assertion and
release are both synchronous and every output of the synchronizer comes from a flop. Flops behind it use synchronous
reset, because no ASAP7 scan flop has an asynchronous reset.

- The chain ``stage1``, ``stage2`` is followed by one more flop. The early (ready) reset is taken from ``stage2``
  and the late (logic) reset from the flop after it. The logic takes the late reset.
- The ready and acknowledge flops (``tin_ready``, ``sld_ready``, ``reg_ack``) and the tone pipeline take the early
  reset, which is the AND of ``stage2`` and the late-reset flop. They go low one edge before the logic behind them
  is reset and leave reset no earlier, so no port takes a transfer on the edge that resets its logic.
- Counting the edge that first samples a reset as the first, the ready flops take it at the third edge and the
  logic at the fourth. The clock must run while the reset is asserted, and the reset must be held for at least
  three cycles. The Interface document lists the edges.
- Each clock gate passes the clock while its domain's reset is asserted, so gated flops take their synchronous reset.
  The enable override uses the synchronizer's outputs only.
- While ``rst_n`` is low the armed and active settings return to their defaults and ``CORE_RESET`` is set. After it,
  ``tin_ready`` stays low until the first apply has been armed, and tones are then dropped until a packet start, so
  the rest of a packet cut by the reset never reaches the IFFTs.
- While ``cfg_rst_n`` is low ``reg_ack`` stays low and the core keeps its settings.
- ``scan_mode`` bypasses both reset synchronizers and turns every clock gate on.

In functional mode a reset pin drives nothing but its synchronizer's first stage, so its input delay (40% of the
period) bounds only that wire. The outcome of each reset alone is given in the Interface document, section Resets.

Clock gates
~~~~~~~~~~~

``smap_clock_gate`` wrappers gate every register group with an enable: the matrix register, the lanes while idle, the
RU map, the staging registers and the output stage. From version 1.3 each SRAM macro has a gate of its own as well.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Port budgets
   * - ``func``
     - ``clk`` 1.0 ns, ``cfg_clk`` 5.0 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - As in the targets below
   * - ``shift``
     - Both clocks 10.0 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - 40% of the period, 4.0 ns

Full scan runs in 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. No chain mixes clock domains, and none ends
on a synchronizer's first stage. Chains are ordered by placement and balanced in length, and the split between the
domains follows their flop counts in the scan netlist. The ``cfg_clk`` domain holds at least 1,846 flops in its
staging and transfer registers (923 bits each). The scan ports stand in the RTL with outputs tied low until
stitching.

Targets
-------

Setup is judged at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV on cells and nets, early and late.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Figure
   * - Core clock ``clk``
     - 1.0 GHz (1.0 ns)
   * - Configuration clock ``cfg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
   * - Shift mode
     - 100 MHz (10.0 ns) on both clocks
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - SRAM views (typical only)
     - 10% derate
   * - ``tin_`` inputs, ``tin_ready``
     - 450 ps input delay, 450 ps output delay
   * - ``tout_`` outputs, ``tout_strobe``
     - 650 ps output delay, 650 ps input delay
   * - ``sld_`` ports
     - 550 ps each way
   * - ``reg_`` ports
     - 2.0 ns each way
   * - Other ports in ``func`` (resets, scan)
     - 40% of the period
   * - Every port in ``shift``
     - 40% of the period
   * - Port driver and load
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - Throughput (workload run)
     - at least 151 Mtones/s
   * - Latency
     - at most 13 cycles, equal in every mode, frozen at RTL freeze
   * - Setup slack of each multiply, add and rotate stage after routing
     - 0 to 150 ps
   * - SLVT share of cells
     - at most 32% (LVT unrestricted)
   * - Starting utilization
     - 54%
   * - Static IR drop per rail
     - at most 3% (18.9 mV at 0.63 V), with 5 mW per ``fakeram_256x128`` and 7 mW per ``fakeram7_2048x39``
   * - Scan
     - full scan in 16 chains, clock gating throughout
   * - Routing
     - signals on M1 to M7, M8 and M9 power only
   * - Outline
     - rectangle about 1.4 times as tall as wide, fixed at RTL freeze

Clock tree and hold margins
---------------------------

Every clock gate drives a compact group of registers directly. After global placement each gate's registers are cut in
halves across the longer side of their box until a group holds at most 24 registers within 15 um, down to single
registers where a gate's registers are scattered. The first group keeps the gate, and each other group gets a clone of it with the same enable and test
enable. Each gate is placed at its group's centre and sized for the group (``ICGx2`` up to 10 registers, ``ICGx3`` up
to 18, ``ICGx4`` above). The tree builder stops at the gates, so a clock reaches every gated register through the same
tree levels and one gate. The scan chains follow the same groups, so most shift paths start and end on one gate.

Each SRAM clock pin has a ``BUFx12`` of its own next to it. After the tree is built, a leaf buffer or gate whose
registers arrive 20 ps or more ahead of the clock's latest tenth of leaves gets one to three ``BUFx4`` in front of its
input (leaf balancing). A port register more than 25 ps after the port registers' mean moves up one tree level, and
where that would leave it more than 45 um from its new driver, the far-sink repeater that it hangs on moves up in its
place, for up to three passes.

The clock tree targets hold on the release layout at SS, measured as the Liberty views publish the insertion delay
(no driving cell on the clock port, no OCV derate, the earliest arrival from the min analysis). The SRAM clock pins
arrive ahead of the registers on purpose, which is hold margin at the SRAM inputs, so their window is reported beside
the targets but not held to them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure of ``clk``
     - Target
   * - Insertion delay spread over the registers
     - at most 100 ps
   * - Largest insertion delay
     - at most 340 ps
   * - Hold buffers
     - at most 3,000

We repair hold to 12 ps after the clock tree and again after global route. On the 1.0 release build we timed every
hold endpoint at FF with the sign-off constraints, once after global route with its estimated parasitics and once on
the routed layout with its extraction. Among the endpoints within 5 ps of the 10 ps target of that build, routing took
11.8 ps of hold slack at the 99.9th percentile, and among all endpoints below 30 ps it took 10.9 ps at the 99th
percentile. The SRAM write-data pins lost up to 16.4 ps, which the 8 ps of extra hold uncertainty at the SRAM clock
pins covers on top of the 12 ps.

The ECO round repairs every hold endpoint below 9 ps in its own view, which keeps the extraction from before its
edits until the round ends. On the same build we compared that view at the end of its repair with sign-off's hold
slack at FF on the finished layout. Among the endpoints below 30 ps, sign-off found at most 3.3 ps less slack (2.1 ps
at the 99.9th percentile), on paths next to nets that the round routed again. Sign-off's hold target at FF is 5 ps,
so the round's margin is 5 ps plus the 3.3 ps gap, rounded up to 9 ps. Both measurements come from
``flow/scripts/hold_loss.tcl``. A first margin of 4 ps, which covered the gap to 0 ps only, left +4.1 ps at sign-off
on the first release run of 1.1, and the round then repaired only endpoints below 0 ps. With 9 ps, the release
layout of 1.1 has +9.0 ps at FF (``runs/13_release_1_1.rst``).

Floorplan
---------

Outline
~~~~~~~

Utilization is standard-cell area plus macro area over core area. The macro area, from the LEF sizes, is

``2 x 20.33 x 166.60 + 4 x 16.72 x 84.00 = 6,773.96 + 5,617.92 = 12,391.88 um2``

and the core follows from the 54% target and the aspect of 1.4:

- core area = (cell area + macro area) / 0.54
- width = sqrt(core area / 1.4)
- height = 1.4 x width

Our first estimate of 7,000 um2 of cells gives a core of 35,911 um2, 160.2 um wide and 224.2 um tall. The floorplan
script rounds these to the placement grid (0.054 um sites, 0.27 um rows). The trial synthesis count replaces the
estimate in the table below, and the outline is fixed from it at RTL freeze.

.. list-table:: Sizes from trial synthesis
   :header-rows: 1

   * - Quantity
     - First estimate
     - Trial synthesis at ``LANES`` = 5
   * - Synthesized cells
     - about 50,000
     - 48,515
   * - Cell area (um2)
     - 7,000
     - 6,495.4
   * - Macro area (um2)
     - 12,392
     - 12,391.9
   * - Core area (um2)
     - 35,911
     - 34,976.5
   * - Core width x height (um)
     - 160.2 x 224.2
     - 158.112 x 221.400
   * - Die width x height (um)
     -
     - 166.752 x 233.453

The trial figures come from the flow's synthesis and floorplan logs (``build/smap/logs/floorplan.log``). The die adds
a margin of 4.32 um on each side for the pins, and its aspect is 1.4000. The outline is fixed from these figures at
RTL freeze.

Macro placement
~~~~~~~~~~~~~~~

Every fakeram pin is on one long edge of the macro on M4. Read data leaves the south part of that edge, write data is
in the middle, and clock, address and control are at the north end. The placement follows the data flow from west to
east.

- The STBC macros stand in the west column, flush with the south edge, with their pins facing each other across a
  14 um channel. The west macro is mirrored (MY) and the east one is not (R0). The channel holds the tone input
  register, the STBC control and the read register, which sits beside the read-data pins. Tone input pins cross the
  west macro on M6.
- The four steering macros stand along the north edge east of the STBC column, in two mirrored pairs (MY and R0)
  that share a pin channel each. Clock, address and control pins are at the north end beside the load port logic, and
  the matrix register sits just below the read-data pins.
- The lanes fill the centre as horizontal bands, fed by the crossbar on their west side and by the matrix register
  from the north.
- The adder tree, rotator, CSD table and output register run down the east side below the steering macros, with the
  output flops and the strobe register at the east pins.
- The register block and the staging registers sit along the south edge east of the STBC column, beside the ``reg_``
  pins.

.. list-table:: Width along the north edge
   :header-rows: 1

   * - Item
     - Width (um)
   * - STBC column (2 x 20.33 + 14)
     - 54.66
   * - Gap
     - 6.0
   * - Steering pair (2 x 16.72 + 10)
     - 43.44
   * - Gap
     - 6.0
   * - Steering pair
     - 43.44
   * - East margin
     - 6.7
   * - Core width
     - 160.2

A steering pin channel of 10 um gives 840 um2 beside each pair. It holds the cells that serve the pins (about five
hold buffers for each macro input, for the 50 ps hold) and the clock buffers that reach the clock pins, under a partial
placement blockage that keeps room for pin access. The STBC channel is held the same way. The steering macros reach
from the north edge down to y = 140.2 um, and the STBC column up to y = 166.6 um.

Macros are placed by a script that finds them by name, on the placement grid, with halos.

Pins
~~~~

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 68 10 10

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``tin_valid``, ``tin_ready``, ``tin_data`` (96), ``tin_ru`` (7), ``tin_tone`` (11), ``tin_symbol_start``,
       ``tin_symbol_end``, ``tin_packet_start``
     - 119
     - M6
   * - East
     - ``tout_valid``, ``tout_data`` (96), ``tout_ru`` (7), ``tout_tone`` (11), ``tout_symbol_start``,
       ``tout_symbol_end``, ``tout_packet_start``, ``tout_strobe``
     - 119
     - M6
   * - North
     - ``sld_valid``, ``sld_ready``, ``sld_row`` (2), ``sld_group`` (7), ``sld_data`` (128), ``sld_first``,
       ``sld_last``
     - 141
     - M5
   * - South
     - ``reg_req``, ``reg_write``, ``reg_addr`` (8), ``reg_wdata`` (32), ``reg_ack``, ``reg_rdata`` (32), 75 pins.
       ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, 4 pins. ``scan_en``, ``scan_mode``, ``scan_in`` (16),
       ``scan_out`` (16), 34 pins.
     - 113
     - M5
   * - All
     -
     - 492
     -

The densest edge is the north one, with 141 pins on 160 um, a pitch of about 1.1 um. West pins lie beside the STBC
column, east pins below the steering macros, and south pins east of the STBC column. Pins on M5 are placed between
the power straps. Signals route on M1 to M7, and
M8 and M9 carry power only.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Rails along the standard-cell rows
   * - M5, M6
     - Straps over the core at a pitch of 10.8 um for each net. Over each macro, M5 straps at 2.16 um pick up the
       macro's M4 supply bars, and M6 straps at 10.8 um carry them to M7.
   * - M7
     - Upright straps, 0.544 um wide, at 10.8 um for each net, so that every macro is crossed by both nets
   * - M8, M9
     - Straps 1.6 um wide at 32.4 um. The M9 straps are the block's supply pins.

The target is a static drop of at most 3% on each rail. We judge it at the SS supply of 0.63 V, which allows 18.9 mV
on ``VDD`` and 18.9 mV on ``VSS``. The sign-off drop check works at the power and supply of the corner named in its
power settings, which is the typical corner (0.70 V) unless another is named. There 3% would allow 21 mV, so the check
runs at the slow corner, where leakage is also highest.

The macros are taken at 4 x 5 mW + 2 x 7 mW = 34 mW, which is 54 mA at 0.63 V. Most of it enters the grid over
the macros themselves, so the grid must rise to M7 there. Without M6 over the macros, the first routed layout sent
each steering macro's 8 mA along 84 um of M5 to its south edge and dropped 4.39% on ``VSS`` just below the macros. The logic power is estimated from the
workload run's activity. The block is one level, so the whole 3% is its own, and the chip's bump drop comes on top
at the chip level.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Risk
     - How the design answers it
   * - Broadcast fanout. The 512-bit matrix register and the mode and RU registers drive every lane.
     - At four lanes each lane keeps one column, so each matrix bit feeds one lane's select and the crossbar moves
       samples only. Mode and RU map are read once per tone in cycle 1 and reach the lanes as registered selects.
       The matrix register sits under the steering macros' read data and feeds the lane bands from the north.
   * - IFFT interface. 350 ps remain for clock-to-output and wire on the 96-bit ``tout_data`` bus.
     - Every ``tout_`` output comes from a flop placed at its east pin, and ``tout_strobe`` goes straight into a flop
       there. After the 30 ps setup uncertainty, 320 ps cover the clock-to-output, the port buffer and a few um of
       wire.
   * - STBC macros. They are 167 um tall, set the block height and sit far from the lanes. Each read is 218 ps plus
       wire to the next register.
     - The macros stand flush south with their read-data pins facing the 14 um channel, and the partner, hold and
       read registers sit at those pins. The read (240 ps with the derate) reaches a register in the channel,
       and the distance to the lanes is covered by register-to-register stages in cycles 1 and 2.
   * - Fixed latency. The 13-cycle bound keeps the multiplier and rotator stages from absorbing any of the above.
     - Memory reads, the crossing of the block and the output pins each have a cycle or a register of their own
       outside the arithmetic stages. The planned latency is 9 at four lanes and 11 at three, which leaves room for
       four further arithmetic stages at four lanes and two at three, if trial synthesis needs them.

Version 1.2: clip status
------------------------

Transmit power control needs to know when the output stage clips a transmit chain, so version 1.2 adds the sticky
bits ``CLIPPED0`` to ``CLIPPED3`` (``STATUS`` bits 9 to 12). The Interface document gives their function. Version 1.1
is signed off and its layout is closed, so the change is made as an ECO on the routed 1.1 layout. The RTL,
scripts and settings of 1.1 stay as they are, so that make still rebuilds 1.1, and the change lives in three places:

- ``eco/clip_status/``, the patches to the RTL, the model, the testbench, the cases generator and ``design.json``.
  Make copies those files to ``build/smap_clip/``, applies the patches there and regenerates the cases.
- ``flow/scripts/clip_patch.py``, which compares the patched RTL's synthesis with the 1.1 layout netlist and
  writes the logical patch, and ``flow/scripts/clip.tcl``, which applies it to 1.1's ``7_eco`` database.
- ``signoff/smap_clip.toml``, the ECO's own sign-off configuration with the same limits as 1.1.

Logic
~~~~~

One rotator finishes the four rows in turn at ``LANES`` = 5, one row a phase, and rows 0 to 2 wait in the output
collection as saturated 12-bit values until row 3 leaves the rotator. The rotator's round and saturate step already
forms the out-of-range condition of the row that it finishes (``real_high``, ``real_low`` and the same for Q), so the
clip of a row is the OR of the four. Each collected row gets a flag flop beside its result register, on the same
row gate, and row 3 takes its flag straight from the rotator. The output register's load of a sent tone
(``stage[9]`` while the early reset is released, the term that raises ``tout_valid``) sets the sticky flop of each
chain whose flag is high. The sticky flops sit in ``smap_settings`` beside the other sticky bits and follow the same
rule, ``sticky <= (sticky & ~clear_sticky) | set``, on the late reset, so a clip sent at the arm edge of a clear
keeps its bit, and a tone lost at edge 3 of a core reset sets nothing.

.. list-table:: New registers
   :header-rows: 1
   :widths: 40 14 10 36

   * - Register
     - Clock
     - Scan
     - Placed by
   * - ``u_pipe.u_tone_out.row[0..2].result_clipped_reg``
     - row gates
     - yes
     - the output collection, east side
   * - ``clipped_sticky[0..3]_reg``
     - ``clk``
     - yes
     - the output register, east side
   * - ``u_regs.u_status_sync.stage1[7..10]_reg``
     - ``cfg_clk``
     - no
     - the register block, south edge
   * - ``u_regs.status_sync[7..10]_reg``
     - ``cfg_clk``
     - yes
     - the register block, south edge

The read data flops ``reg_rdata[9..12]_reg`` take the new bits when ``STATUS`` is read. No port, output value,
latency or other register changes.

Crossing and scan
~~~~~~~~~~~~~~~~~

The status synchronizer ``u_regs.u_status_sync`` grows from 7 to 11 bits. Its first stages are already bounded by
``set_max_delay`` of 1.0 ns from the core registers, with the hold check removed, and the constraint finds them by
the pattern ``u_regs.u_status_sync.stage1*``, so it covers the new paths from ``clipped_sticky`` and the constraints
stay as they are. The paths run from ``clk`` to ``cfg_clk``, so the bound is the one on the status bits, not the one
on the transfer register, which runs the other way. As in 1.1, the first stages are plain flops and the second
stages, named after the synchronizer's output, are scan flops. The new scan flops join the nearest chain of their
clock, so there are still 16 chains, and no chain ends on a first stage.

Logical patch
~~~~~~~~~~~~~

No tool computes a functional patch, so ``clip_patch.py`` derives it from the patched RTL's synthesis by the 1.1
synthesis script. Register names match between that netlist and the layout, so registers, macro outputs and input
ports are the common cut points. Both netlists are simulated over 32,768 random vectors with the same values at
every cut point, cell functions taken from the Liberty files. The vectors come in four segments: uniform values,
small numbers on every bus (so that address decodes hit), and two segments of biased values. A net of the patched
netlist whose values equal those of a layout net, or their inverse, is taken from the layout. It must show at least
24 ones and 24 zeros, so that a rare decode is never matched by chance. The patch is then built backwards from the
new and changed registers:

- A new register is created with its synthesized name, and the logic in front of it is copied from the patched
  netlist down to the nets that the layout already has.
- A changed register whose new input is one new register joined as an OR term keeps its layout logic. The change
  of its next state with the new register is the read select, which the layout forms from two nets for the
  existing status bits, so the term costs a ``NOR3`` of the register's inverted output and the two select nets,
  and an ``OR2`` in front of the D pin.
- Two registers that synthesis names by number only (``_88204_`` and ``_88205_`` in the layout) are paired with their
  new numbers by their next-state values.

Every output port, SRAM input and clock-gate enable must have equal values in both netlists, or the script stops.
The patch itself is proved by sign-off's ``equiv`` against the patched synthesis and by ``rtl`` against the patched
RTL, which must leave no compare point of the new logic to random cycles.

ECO placement and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/clip.tcl`` opens 1.1's ``7_eco`` and its SPEF and applies the logical patch:

- Each new cell goes to the middle of the existing pins on its nets (a net of more than 32 pins does not pull), and
  cells of different clocks do not pull each other, so the synchronizer's stages sit by the register block that
  reads them. Each new flop takes the leaf of its own clock (or row gate) whose driver lies nearest its target, and
  is then drawn to within 15 um of that driver, among the leaf's own registers, so that its arrival is the leaf's.
- Only fill in a window around the targets is lifted; the new cells are legalized with every start cell locked, and
  the lifted fill goes back where no new cell stands. Fill is not a start cell: ``frozen`` counts none of it.
- Each new scan flop is stitched in front of the nearest member of a chain of its clock, so there are still 16
  chains and no chain end changes; the first synchronizer stages are plain flops and join no chain.
- Touched paths (through a new cell or a net whose pins changed, or launched or captured on a changed clock net)
  get hold buffers at the pin below the ECO hold margin, SLVT swaps of new cells below 0 ps of setup, and sizing or
  a buffer where a touched net breaks its slew or capacitance limit.
- Routing reuses the 1.1 ECO round: every net that keeps its wiring is held as fixed shapes, only the nets whose pins
  changed and the nets with M1 or M2 shapes within a track of a new cell are routed, their wiring is spliced into
  the layout, and the router's checker on the spliced layout sends the nets of any marker between a routed and a
  held net to a further pass. ``eco_finish.tcl`` fills, checks and writes the ECO layout into ``build/smap_clip/``.

Bounds on the change
~~~~~~~~~~~~~~~~~~~~

The bounds in ``signoff/smap_clip.toml`` follow from the patched RTL's synthesis and the patch that
``clip_patch.py`` derives from it, before any layout step:

- Cells added, at most 125: the patch's 80 cells (15 registers and 65 logic cells; the patched synthesis has 284
  logic cells in the new registers' cones, of which the layout already holds all but 65 as equal nets), at most
  one hold buffer for each register input that the change touches (15 new D pins, 11 new scan inputs, 4 changed
  read data D pins and the 11 scan inputs of the chain members that a new flop now feeds: 41), and one slew buffer
  for each of the 4 changed read data nets.
- Nets rerouted, at most 560: the nets whose pins the edit changes, at most 173 (the patch's 80 new nets, the 41
  layout nets that gain a new load, the 4 nets that lose a changed read data pin, at most 15 clock leaves and 3
  nets for each of the 11 scan flops: the member's old scan input, the scan enable and the new link), at most 3
  neighbour nets for each of at most 125 added cells (nets with M1 or M2 shapes within a track of a new cell; the
  1.1 ECO round had 2.1 a cell), and 12 for the check passes.

Version 1.3: SRAM access power
------------------------------

In the 1.2 release run, 51.07 of the 70.83 mW at SS over the workload window is in the six macros. Of that, 34 mW is
the fixed allowance of the Targets (5 mW per ``fakeram_256x128`` and 7 mW per ``fakeram7_2048x39``), which the power
and IR drop figures add to each instance on top of its Liberty power, and which no design change moves. The rest,
17.07 mW, is the macros' Liberty power, and almost all of it is clock pin energy: the typical-only views charge
1.345 pJ on each clock transition whether or not the macro is enabled, 2.69 mW per macro at 1 GHz, 16.14 mW for six
macros clocked in every cycle. In direct mode the STBC macros are idle, and the steering macros are read once for
every tone, although the word that they return changes only once per 16-tone group. Version 1.3 removes those
clocks and accesses. It changes the RTL, so it is a new synthesis and layout on the 1.1 floorplan (outline, pins,
macro placement and power grid unchanged). The function is that of 1.2: no port, register, status bit, output
value, latency (10 cycles in every mode), throughput or load port behaviour changes.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each ``smap_sram_*`` wrapper clocks its macro through a ``smap_clock_gate`` of its own, whose enable is the macro's
chip enable in that cycle and whose test input is ``scan_mode``, as at the register gates, so scan mode holds it
open. A steering macro is enabled in a cycle with a tone read that misses the tag (below) or a write of its row; an
STBC macro in a cycle with any of its reads or writes, which never happens in direct mode. A gated macro keeps its
read data and an enabled one without a read does not, so the design uses a macro's read data only in the cycle
after a read: the matrix register loads only then (below), and the STBC partner and read registers load only in the
cycle after their own reads.

Steering reads once per group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steering store keeps the address of its last macro read, set and group (8 bits), in a tag register with a valid
bit.

- A tone's read in its cycle 1 (edge ``E1``) accesses the four macros unless its address equals the tag while the
  tag is valid. After an access the tag holds that address and is valid.
- A tone that makes no access leaves the matrix register as it is: the register loads at ``E2`` only after an
  access at ``E1``, so it still holds the word of the tag's address.
- A packet-start tone, which adopts the armed settings at its ``E1``, always accesses the macros, so the adopt
  invalidates the tag before that tone's compare.
- The tag stops being valid on a core reset and at every macro write into the tag's set. The second term is needed
  because the load port can write the active set for a short time after an apply (below), so an adopt alone does not
  end every change of the words behind a valid tag.

At full rate in direct mode this leaves one steering access per 16 tones and a packet start, and no STBC access.

Write schedule
~~~~~~~~~~~~~~

The load port and its skid buffer behave exactly as in 1.2. A waiting write still stands aside at the ``E1`` of
every tone, whether or not that tone accesses the macros, so that ``sld_ready`` and the load rate do not depend on
the tag, and the tag compare stays out of the load port's control logic. In edges: a word taken at port edge ``P``
into an empty skid buffer enters the write register at ``P + 1`` and is written into its row's macro at ``P + 2``,
or at ``P + 3`` when ``P + 2`` is a tone's ``E1`` (tones are at least four cycles apart at ``LANES`` = 5, so a write waits at
most one edge). A word taken at or before the edge that arms its set is still written into that set. When a packet
start makes that set active before the word is written, the word lands in the active set: a tone of that packet
whose ``E1`` comes before the write edge reads the old word, and every tone whose ``E1`` comes after it reads the
new one, since the write invalidates the tag. From an empty skid buffer this needs the word taken at the arm edge
itself and a packet start whose strobe comes at the edge that takes its first tone, so that its read falls just
before the write. ``sld_ready`` falls at the arm edge, so a port can see which word was the last one taken.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

Behind its gate a macro clock pin would lose the lead on the registers that 1.1 gave it (205.7 ps against the
earliest register's 224.8 ps at SS), and 1.1's tightest hold endpoint at FF, +9.0 ps, is a steering macro
write-data pin. So each SRAM gate hangs one tree level above the register gates, on the branch that serves the
macros: its clock input joins the net that drives its leaf's buffer, and the macro clock buffer (``BUFx12``) follows
the gate next to the macro's clock pin. The macro pins then arrive one buffer delay earlier than behind a leaf-level
gate, and hold at the macro inputs keeps its margin. The clock latency check reports the macro pins' insertion
against the earliest register.

On the 1.4 layout the pins arrive at 195.7 to 213.3 ps at SS, the latest 2.7 ps after the earliest register
(210.7 ps) and 20.9 ps before the first percentile of the registers, so the lead on every register is not kept. Hold
at the macro inputs does not need it: the hold repair after the tree (to 12 ps, with the 8 ps margin at the SRAM
clock pins) and in the ECO round (to 9 ps) gave +9.5 ps at FF (``runs/17_release_1_4.rst``; 1.3: +8.5 ps).

The gate's enable is timed against that earlier gate clock. For a steering macro the enable is the tone read
(from the entry register's valid flop) and the 8-bit compare of the read address with the tag, or the write enable
of its row, which comes from the write register's flops: about six gate levels from flops, against a budget of the
1.0 ns period less the gate's setup, the uncertainty and the earlier clock (one buffer level, about 25 ps). The STBC
enables come from flops alone.

Expected power
~~~~~~~~~~~~~~

Derived before the RTL change from the macros' Liberty views (both types: 1.345 pJ on each clock transition,
0.013 pJ on each transition of an input pin bit, 128.9 uW leakage) and the access rates of the workload run. Its
traffic window (329.5 to 8,545.5 ns, 8,216 ns) carries one packet of four symbols of 512 tones in direct mode with
every steering word loaded before it.

.. list-table:: Expected power at SS over the workload window
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - 1.2 (release run)
     - 1.3, expected
   * - Allowance, six macros
     - 34.00 mW
     - 34.00 mW (unchanged)
   * - Macro clock pins
     - 16.14 mW (six macros, every cycle)
     - 0.17 mW: 128 reads (32 groups in each of four symbols, each symbol starting on a new group) of four macros,
       2.69 pJ each, over 8,216 ns; no STBC access and no write in the window
   * - Macro leakage
     - 0.77 mW
     - 0.77 mW
   * - Macro input pins
     - 0.16 mW
     - at most 0.16 mW: the address still follows the tone group and the chip enables toggle less
   * - Macros' Liberty part
     - 17.07 mW
     - about 1.1 mW (target at most 2 mW)
   * - Logic and clock tree
     - 19.76 mW
     - about 19.6 mW: the matrix register's 512 flops clocked once a group instead of once a tone (about 0.2 mW),
       six gates and a 10-flop tag added
   * - Total
     - 70.83 mW
     - about 54.7 mW (target at most 56 mW)

The IR drop check takes each macro's Liberty power plus the allowance, so its figures fall with this change: a
steering macro from about 7.8 to 5.2 mW and an STBC macro from about 9.8 to 7.1 mW.
