Interface
=========

The block sits between the constellation mapper and the four IFFTs of the 160 MHz radio. It takes one tone of four
space-time-stream (STS) samples per transfer, optionally Alamouti-encodes it, multiplies it by the 4x4 steering
matrix of its 16-tone group, rotates each transmit chain by its cyclic shift and sends one tone of four transmit-chain
samples to the IFFTs. Everything seen at the ports and registers is given here. The reference model in ``model/``
follows this page bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every ``tin_``, ``tout_`` and ``sld_`` port is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low. Sampled on ``clk``, so both assertion and release take effect at ``clk`` edges.
   * - ``cfg_clk``
     - in
     - Configuration clock, 200 MHz, asynchronous to ``clk``. The ``reg_`` ports are timed to it.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low. Sampled on ``cfg_clk``, so both assertion and release take effect at
       ``cfg_clk`` edges.

Each reset can be asserted alone at any time. What each does is listed under `Resets`_.

Tone input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tin_valid``
     - 1
     - in
     - A tone is offered.
   * - ``tin_ready``
     - 1
     - out
     - The block takes the tone at this edge. Driven by a flop.
   * - ``tin_data``
     - 96
     - in
     - Four samples. Sample ``s`` is ``tin_data[24s+23:24s]``, with I in the low 12 bits and Q in the high 12
       bits, both two's complement.
   * - ``tin_ru``
     - 7
     - in
     - RU index, 0 to 73. Other values are handled as under `RU map`_.
   * - ``tin_tone``
     - 11
     - in
     - Tone index. The CSD treats it as the two's-complement subcarrier index ``k``. Bits 10 to 4 are the 16-tone
       group that addresses the steering store.
   * - ``tin_symbol_start``
     - 1
     - in
     - First tone of an OFDM symbol.
   * - ``tin_symbol_end``
     - 1
     - in
     - Last tone of an OFDM symbol. A one-tone symbol has both markers set.
   * - ``tin_packet_start``
     - 1
     - in
     - Set with ``tin_symbol_start`` on the first tone of the first symbol of a packet.

A transfer happens at a rising edge of ``clk`` where ``tin_valid`` and ``tin_ready`` are both high. ``tin_valid``
may rise and fall freely, and the offered tone may change while ``tin_ready`` is low. Tones leave in the order they
arrive. In direct mode a sample slot carries the STS of the same number. In STBC mode slot 0 carries spatial stream
0 and slot 1 spatial stream 1, and slots 2 and 3 are ignored.

``tin_ready`` is low during a core reset as given under `Resets`_, and from the reset until the first apply after it is
armed (see `Settings and apply`_). After a core reset the block then takes and drops tones until it takes one with
``tin_packet_start``. Otherwise it is low whenever the block cannot take the next tone: in direct mode while the
entry register is occupied (a first tone waits for its strobe, or the pipeline has not yet taken the tone), in STBC
mode while the buffer has no free word, and after a change out of STBC mode until the last stored pair has been
read. The pipeline takes at most one tone every ``ceil(16 / LANES)`` cycles.

IFFT output
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tout_valid``
     - 1
     - out
     - A tone is sent in this cycle. There is no back-pressure.
   * - ``tout_data``
     - 96
     - out
     - Four transmit-chain samples, chain ``r`` in ``tout_data[24r+23:24r]``, I low and Q high, 12-bit two's
       complement.
   * - ``tout_ru``, ``tout_tone``, ``tout_symbol_start``, ``tout_symbol_end``, ``tout_packet_start``
     - 7, 11, 1, 1, 1
     - out
     - Copied from the tone's input.
   * - ``tout_strobe``
     - 1
     - in
     - IFFT symbol strobe. One cycle high releases the next symbol.

All ``tout_`` outputs come from flops. While ``tout_valid`` is low the other outputs hold their last values. From
the edge of a core reset at which ``tin_ready`` goes low they are zero until the next tone leaves.

Symbol timing
~~~~~~~~~~~~~

The first tone of each symbol waits in the entry register until ``tout_strobe``. The entry register is the tone
input register in direct mode and the STBC read register in STBC mode. If ``tout_strobe`` is high at rising edge
``S`` while a first tone waits, that tone's output has ``tout_valid`` high in the cycle that begins at rising edge
``S + L + 1``, where ``L`` is the block's latency in cycles, given in the specification. ``L`` is the same in every
mode. The later tones of the symbol follow as they arrive, one every ``ceil(16 / LANES)`` cycles at most.

In STBC mode the first tone of output symbol ``2m`` is in the read register at the sixth edge after the one that
takes the first tone of input symbol ``2m+1``, if the previous output symbol has left the read register by then. The
first tone of output symbol ``2m+1`` enters it at the eighth edge after the one that takes the last tone of input
symbol ``2m+1`` (the sixth if that tone is past the 1024th), or at the edge at which the last tone of output symbol
``2m`` leaves it, whichever is later.

A strobe is ignored for data and sets the sticky status bit ``LATE_SYMBOL`` if no first tone waits (the entry
register is empty, or holds a tone that is not a symbol's first), or if the previous tone's ``ceil(16 / LANES)``-cycle
slot has not ended by the edge after the strobe. The waiting symbol then waits for the next strobe.

Steering load port
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``sld_valid``
     - 1
     - in
     - A steering word is offered.
   * - ``sld_ready``
     - 1
     - out
     - The block takes the word at this edge. Driven by a flop.
   * - ``sld_row``
     - 2
     - in
     - Antenna row ``r``, which selects the macro.
   * - ``sld_group``
     - 7
     - in
     - 16-tone group.
   * - ``sld_data``
     - 128
     - in
     - Coefficients ``Q[r][c]`` for ``c`` = 0 to 3. Coefficient ``c`` is ``sld_data[32c+31:32c]``, with I in the
       low 16 bits and Q in the high 16 bits, two's complement with 14 fraction bits.
   * - ``sld_first``
     - 1
     - in
     - First word of a set. A load is kept only from a word with this marker.
   * - ``sld_last``
     - 1
     - in
     - Last word of a set. Completes a load that began with ``sld_first``.

The steering store holds two sets of 128 groups for each row. The load port always writes the load set, which is the
set that is neither active nor armed. When the armed set differs from the active set there is no load set, and
``sld_ready`` stays low.

A load runs from a word with ``sld_first`` to a word with ``sld_last``. A word with both markers is a complete load
of one word. Words are kept, which means written into the load set, only from a word with ``sld_first`` on. After
``rst_n``, after a packet start changes the active set and after an apply with ``DISCARD_LOAD`` is armed, words
without ``sld_first`` are taken and dropped until one with ``sld_first`` is taken. ``sld_ready`` behaves as usual for
dropped words, so the engine never waits for them. A word with ``sld_first`` in the middle of a load starts the load
again.

Taking the ``sld_last`` word of a load that began with ``sld_first``, with no reset or set change in between, sets
the load set's bit ``SET0_COMPLETE`` or ``SET1_COMPLETE``. A complete load set is protected: ``sld_ready`` is low from
the next cycle until software applies the set or discards it. A set's complete bit is cleared:

- by ``rst_n``,
- when a word with ``sld_first`` and without ``sld_last`` is taken into the set,
- when a packet start makes the other set active, because the set then becomes the load set,
- for the set that is not active, when an apply written with ``DISCARD_LOAD`` is armed.

The active set keeps its complete bit while it is active. So after ``sld_last`` the next word waits until software
either applies the set, so that the next packet start makes it active and frees the other set for loading, or
discards it. A word taken at the edge at which a ``DISCARD_LOAD`` apply is armed is still written, but the discard
acts after it, so the set's complete bit is cleared and the next kept word must carry ``sld_first``.

``sld_ready`` is also low while the skid buffer is full, and during a core reset as given under `Resets`_.

A steering write and a tone read of the same macro never meet in one cycle. The read goes first and the write waits
in the skid buffer, so writes may stall but tone reads never do. A word taken before an apply arms its set is still
written into that set. Reads and writes mostly address different sets, but not always: a word taken at or just before
the edge that arms its set can still be waiting when a packet start makes that set active, and it is then written
into the active set a few edges later, at the times that the specification's write schedule gives. A tone of that
packet that reads the word's group before the write gets the old word, and the tones read after it the new one.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - An access is requested. Held high with address and data until ``reg_ack``.
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 8
     - in
     - Word address.
   * - ``reg_wdata``
     - 32
     - in
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - One cycle high when the access is done. Driven by a flop.
   * - ``reg_rdata``
     - 32
     - out
     - Read data while ``reg_ack`` is high after a read. Zero in every other cycle.

The block samples ``reg_req`` at each rising edge of ``cfg_clk``. If it is high and ``reg_ack`` is low, the access
is done at that edge, and ``reg_ack`` is high for the next cycle. The requester may keep ``reg_req`` high for a new
access with new address and data in the cycle in which ``reg_ack`` is high, so back-to-back accesses complete every
second cycle. Staging writes never wait. An address that is not in the map reads zero, ignores writes and is
acknowledged like any other. ``reg_ack`` stays low while ``cfg_rst_n`` is asserted.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - Bit 0 ``APPLY``: start an apply. Bit 1 ``CLEAR_STICKY``: written with ``APPLY``, clears the core's sticky
       bits when the core takes that apply. Bit 2 ``DISCARD_LOAD``: written with ``APPLY``, clears the complete bit
       of the set that is not active when the core takes that apply, and makes the load port wait for
       ``sld_first`` again. Bits 1 and 2 have no effect without ``APPLY``. Reads zero.
   * - 0x01
     - ``STATUS``
     - R
     - see below
     - Status bits.
   * - 0x02
     - ``MODE``
     - RW
     - 0
     - Bit 0 ``STBC``, bit 1 ``TWO_STREAMS`` (STBC with two spatial streams), bit 8 ``STEER_SET`` (the steering
       set to use). Other bits read zero.
   * - 0x03
     - ``SHIFT``
     - RW
     - 0
     - Cyclic shift of chain ``r`` in bits ``8r+7`` to ``8r``, in steps of 50 ns.
   * - 0x10 to 0x59
     - ``RU_MAP[0]`` to ``RU_MAP[73]``
     - RW
     - 0xFAC
     - Column map of RU ``n`` at address 0x10 + ``n``, bits 11 to 0. Other bits read zero.

``MODE``, ``SHIFT`` and ``RU_MAP`` are staging registers. They have no effect until an apply carries them to the
core and a packet start makes them active.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Description
   * - 0
     - ``APPLY_BUSY``
     - 0
     - An apply is in flight between the staging registers and the core.
   * - 1
     - ``APPLY_QUEUED``
     - 0
     - A second apply waits for the one in flight.
   * - 2
     - ``CORE_RESET``
     - 1
     - The core has been reset since the last apply it armed. Set by ``rst_n``, cleared when the core arms an
       apply.
   * - 3
     - ``LATE_SYMBOL``
     - 0
     - Sticky. A strobe was ignored (see `Symbol timing`_). Set at the edge after the one that samples the strobe.
   * - 4
     - ``STBC_OVERFLOW``
     - 0
     - Sticky. An input symbol in STBC mode had more than 1024 tones. Set at the second to the sixth edge after
       the one that takes the symbol's 1025th tone.
   * - 5
     - ``RU_ERROR``
     - 0
     - Sticky. A tone carried an RU index of 74 or more. Set at the edge after the one at which that tone leaves
       the entry register.
   * - 6
     - ``SET0_COMPLETE``
     - 0
     - Set 0 holds a load that ran from ``sld_first`` to ``sld_last``, set at the edge that takes the ``sld_last``
       word. While set 0 is the load set, the load port is closed. See `Steering load port`_ for what clears it.
   * - 7
     - ``SET1_COMPLETE``
     - 0
     - The same for set 1.
   * - 8
     - ``ACTIVE_SET``
     - 0
     - The steering set in use.
   * - 9 + ``r``
     - ``CLIPPED0`` to ``CLIPPED3``
     - 0
     - Sticky, from version 1.2 (version 1.1 reads zero). A tone was sent whose chain ``r`` I or Q value lay
       outside -2048 to 2047 before the final saturation (see `Cyclic shift`_).

Bits 2 to 12 are kept in the core and reach ``STATUS`` through two-flop synchronizers, one for each bit. A read
taken at a rising edge of ``cfg_clk`` returns them as the core held them at the second rising edge of ``cfg_clk``
before that one. The reset column gives their value after ``rst_n``. Bits 13 to 31 read zero.

The sticky bits (3 to 5 and 9 to 12) are set by their events in the core and cleared only by ``rst_n`` and at the
core edge that arms an apply written with ``CLEAR_STICKY``. An event at that arm edge sets its bit, which then
stays set. ``CLEAR_STICKY`` clears every sticky bit, so an event that comes after the core state that a read
returns, and before the arm of a clear written after that read, is cleared unseen. With the read two ``cfg_clk``
edges back and the arm three ``clk`` edges after the write, that window is about 23 ns when the clear is written
in the access that follows the read.

``CLIPPED`` bit ``r`` is set at the ``clk`` edge at which the output register takes a tone that is sent, the edge
after which ``tout_valid`` is high for that tone, when the rounded chain ``r`` value ``floor((z + 2^15) / 2^16)``
of its I or of its Q part lies outside -2048 to 2047, in either direction. The value sent is then the saturated
one. A cycle that sends no tone sets nothing. The ``tout_`` outputs are reset at edge 3 of ``rst_n``, so a tone
that would have left at edge 3 or later is not sent and sets nothing, and the bits are cleared with the other
sticky bits at edge 4.

Bits 0 and 1 are kept on the configuration side. An apply that starts at once and that nothing holds off (see
`Requests that meet`_) is done at the sixth rising edge of ``cfg_clk`` after the one that takes its write. A read
taken before that edge shows ``APPLY_BUSY`` high, and a read taken at it or later shows it low. An apply queued
behind it starts at that edge. A read taken at the edge at which a queued apply starts still shows ``APPLY_QUEUED``
high.

Some core events change several bits. A read can see such a change half done in the ways below, and in no other.

- A packet start that makes the other set active changes ``ACTIVE_SET`` first, and clears the complete bit of the
  set that it leaves one core cycle later. A read that samples the core in that cycle returns the new
  ``ACTIVE_SET`` with both complete bits as they were. No read returns the old ``ACTIVE_SET`` with the complete bit
  of that set cleared.
- Bits that change at the same core edge pass separate synchronizers. These are ``CORE_RESET``, the sticky bits
  and a complete bit when an apply with ``CLEAR_STICKY`` or ``DISCARD_LOAD`` is armed, several ``CLIPPED`` bits
  set by one tone, and every core bit but ``ACTIVE_SET`` at edge 4 of a core reset. One read may show some of them
  changed and the rest not, and the next read shows all of them changed. A sticky bit whose event comes at the arm edge of a clear is the
  exception: it stays set, and no read shows it cleared.
- A core reset returns ``ACTIVE_SET`` to 0 at edge 3, with the tone pipeline, and the other core bits at edge 4.
  A read that samples the core in the cycle between returns ``ACTIVE_SET`` at 0 with every other core bit as it
  was.

.. list-table:: ``STATUS`` around a change of the active set
   :header-rows: 1

   * - The read samples the core
     - ``ACTIVE_SET``
     - Complete bit of the set left behind
     - Complete bit of the new set
   * - Before the edge at which the packet-start tone leaves the entry register
     - Old
     - Unchanged
     - Unchanged
   * - In the core cycle that follows that edge
     - New
     - Unchanged
     - Unchanged
   * - From the next edge on
     - New
     - 0
     - Unchanged

Settings and apply
------------------

A setting goes through four copies: the staging registers (``cfg_clk``), the transfer register (``cfg_clk``, no
reset), the armed settings (``clk``) and the active settings (``clk``).

1. Staging writes are done at once and never wait.
2. A write of ``APPLY`` copies the staging registers into the transfer register and raises a request to the core,
   unless a request is already in flight. Then the apply is queued and ``APPLY_QUEUED`` is set, and it starts, with
   the staging values of that moment, as soon as the one in flight completes. Further applies while one is queued
   merge with it, and the merged apply carries ``CLEAR_STICKY`` and ``DISCARD_LOAD`` if any of them had it.
3. The core copies the transfer register into the armed settings and acknowledges. The transfer register changes
   only when a request starts, so the copy is never torn. From the edge after the one that takes a packet start
   until the edge after the one at which that tone leaves the entry register, the core holds off the copy.
4. The input side adopts the armed ``MODE`` at the next ``tin_packet_start`` it takes. The pipeline adopts all armed
   settings (mode, set, shifts and RU map) when that tone leaves the entry register. That tone and the rest of the
   packet use them.

So a packet never mixes settings, and an STBC pair never straddles a change. An apply that arrives in the middle of a
packet takes effect at the next packet start. Two applies before one packet start leave the later one's values. After
a change out of STBC mode, ``tin_ready`` stays low until the last stored pair has been read.

Reset values of the active and armed settings are those of the staging registers: direct mode, set 0, no shifts, and
every RU map entry 0xFAC.

Tone processing
---------------

STBC encoding
~~~~~~~~~~~~~

In direct mode, STS ``c`` is input slot ``c``. In STBC mode a packet has an even number of symbols, taken as pairs
``2m`` and ``2m+1`` that carry the same tones in the same order. With ``x`` the spatial stream's sample of a tone in
a symbol, stream ``i`` gives

.. list-table::
   :header-rows: 1

   * - Output symbol
     - STS ``2i``
     - STS ``2i+1``
   * - ``2m``
     - ``x(2m)``
     - ``-conj(x(2m+1))``
   * - ``2m+1``
     - ``x(2m+1)``
     - ``conj(x(2m))``

With one spatial stream (``TWO_STREAMS`` = 0) STS 2 and STS 3 are zero. The STS samples are 13 bits, because the
negation of -2048 is +2048. A symbol longer than 1024 tones in STBC mode sets ``STBC_OVERFLOW``, and its tones past
the 1024th are taken and dropped without setting ``RU_ERROR``, so the output symbol ends on tone 1024, which
carries the symbol-end marker. Each output tone carries the tone index, RU index and markers that its own input
symbol had.

RU map
~~~~~~

Each RU map entry routes STS samples to the four matrix columns. For column ``c``, bits ``3c+1`` to ``3c`` select
the STS and bit ``3c+2`` enables the column. A column that is not enabled carries zero. The reset value 0xFAC routes
STS ``c`` to column ``c`` with every column enabled. A tone whose RU index is 74 or more has every column disabled, so
its four outputs are zero, and it sets ``RU_ERROR``.

Steering
~~~~~~~~

The matrix of a tone is the active set's word for group ``tone[10:4]`` in each row's macro. With column samples
``u[c]`` and coefficients ``Q[r][c]``, the row sum is

``v[r] = sum over c of Q[r][c] * u[c]``

computed exactly as a complex number with 14 fraction bits (31 bits for I and for Q). Then 12 of the 14 fraction
bits are dropped, rounded half up: ``y[r] = floor((v[r] + 2^11) / 2^12)``, a 19-bit value with 2 fraction bits.

Cyclic shift
~~~~~~~~~~~~

Chain ``r`` with shift ``n[r]`` (``SHIFT`` bits ``8r+7`` to ``8r``) and a tone with index ``k`` has the phase index
``p = (k * n[r]) mod 256``, using the low 8 bits of ``k``. The phasor is ``C - jS`` with ``C = cos(2 pi p / 256)``
and ``S = sin(2 pi p / 256)`` taken from a quarter-wave table of 65 entries,
``q[i] = floor(16384 * sin(2 pi i / 256) + 1/2)`` for ``i`` = 0 to 64:

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``S``
   * - 0 to 64
     - ``q[p]``
   * - 65 to 128
     - ``q[128 - p]``
   * - 129 to 192
     - ``-q[p - 128]``
   * - 193 to 255
     - ``-q[256 - p]``

and ``C`` is ``S`` at ``(p + 64) mod 256``. The rotated sample has 16 fraction bits,
``zI = yI * C + yQ * S`` and ``zQ = yQ * C - yI * S``, so a positive shift delays the chain. Each part is rounded
half up to an integer, ``floor((z + 2^15) / 2^16)``, and saturated to -2048 to 2047.

Resets
------

Each reset is sampled on its own clock through a synchronizer, with no asynchronous path, so its clock must run
while it is asserted. A reset must be held low for at least three cycles of its clock to be seen. Edges are counted
from the first rising edge that samples the reset low.

.. list-table:: Reset assertion
   :header-rows: 1

   * - Edge
     - Core reset (``rst_n``, ``clk``)
     - Configuration reset (``cfg_rst_n``, ``cfg_clk``)
   * - 1 and 2
     - Transfers are taken as usual.
     - Accesses are taken as usual. The access taken at edge 2 is the last.
   * - 3
     - The last tone and steering word can be taken. ``tin_ready`` and ``sld_ready`` go low, and the tone
       pipeline is reset: the ``tout_`` outputs, and ``ACTIVE_SET``, which returns to 0.
     - ``reg_ack`` goes low.
   * - 4
     - The rest of the logic behind the ports is reset, the other core status bits with it.
     - The configuration logic is reset.

A transfer taken before its port's ready goes low is in flight and is lost with the reset, like the rest of the
pipeline. No transfer is taken at or after the edge at which the logic behind the port is reset. On release, the
ready flops and the logic leave reset at the same edge, the third that samples the reset high, so an access in the
first cycle after that is taken normally.

``rst_n`` alone
   The tone pipeline, the STBC buffer control and the steering skid buffer are emptied, and tones and steering words
   in flight are lost. The armed and active settings return to their reset values, ``CORE_RESET`` is set, and the
   sticky bits and set-complete bits are cleared. The steering macros keep their contents. After the reset
   ``sld_ready`` rises at once (set 1 is the load set), and words are dropped until one with ``sld_first`` is taken.
   ``tin_ready`` stays low until the first apply after the reset is armed. The block then takes and drops tones until
   it takes one with ``tin_packet_start``. That tone and the rest of its packet are processed normally, and the
   dropped tones give no output and set no status bit. A strobe that comes while no first tone waits still sets
   ``LATE_SYMBOL``, as at any other time. An apply in flight during the reset is armed once the core leaves reset, and
   so is one that the core armed before the reset if it still sees its request then. A core reset never ends a
   handshake, so ``APPLY_BUSY`` stays high until the core's acknowledge has been seen low.
   The staging registers and the register port are not touched.

``cfg_rst_n`` alone
   The staging registers return to their reset values, and an apply in flight or queued is dropped on the
   configuration side. No access is taken while the configuration logic is in reset. The core keeps its armed and
   active settings and goes on with traffic. A request that the core has armed before the reset reaches it stays
   armed with the transfer register's values, which have no reset and do not change. A request that the core has
   not armed by then, one held off by a packet start included, is dropped. So the core runs on either the old or
   the applied settings, never a mix, and `Requests that meet`_ gives the edges that decide which. After the reset a new apply is raised only once
   the core's acknowledge of the old request has been seen low.

At power-up both resets must be asserted with both clocks running, and ``cfg_rst_n`` must have been sampled low at
four rising edges of ``cfg_clk`` before ``rst_n`` is released. Until the fourth edge the configuration side's request
has no defined value, and a core that leaves reset first could arm a transfer register that was never written.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, steering set or port, in the same cycle
or a few cycles apart, and names the bench runs that check it. Reset edges are counted as under `Resets`_, and
edges after a release from the first rising edge that samples the reset high.

An apply is armed at the third rising edge of ``clk`` after the ``cfg_clk`` edge that takes the write of ``APPLY``,
unless another apply is in flight or a packet start holds it off. Every arm edge closes the load port for one cycle,
so ``sld_ready`` is low in the cycle after it. None of the outcomes depends on the phase between ``clk`` and
``cfg_clk``. In ``test=regs_core_reset`` the ``cfg_clk`` period is 5.006 ns, so that its edges pass through the whole
core period 19 times during applies, status reads, steering loads and each reset alone.

A core reset alone empties the tone pipeline, the STBC buffer control and the load port, and returns the
armed and active settings and the core's status bits to their reset values, while the register port goes on. A
configuration reset alone returns the staging registers to their reset values and drops an apply that the core has
not taken, while tones, steering words and the core's settings go on. `Resets`_ gives the full list.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Bench runs
   * - A register write and an apply in flight
     - The order is free. The write changes only the staging register. The apply carries the values that the staging
       registers held at the edge at which its request started.
     - ``test=apply_race``
   * - A second apply and one in flight
     - The second is queued, shown by ``APPLY_QUEUED``, and starts at the edge at which the first is done, with the
       staging values of that edge. An ``APPLY`` written at the edge at which the queued apply starts merges with
       it.
     - ``test=apply_race``, ``test=regs_core_reset``
   * - An apply and a packet start
     - An apply armed at or before the edge that takes ``tin_packet_start`` applies to that packet. One that reaches
       the core later is armed no earlier than the second edge after the one at which that tone leaves the entry
       register, and applies to the next packet.
     - ``test=apply_race``, from three edges before to three after, in direct and STBC mode
   * - A steering word and an apply that arms the load set
     - A word taken at or before the arm edge is written into that set. ``sld_ready`` is then low until a packet
       start has made the set active. The port then writes the set left behind, from a word with ``sld_first`` on.
     - ``test=apply_race``, ``test=steer_lock``
   * - A steering word and an apply with ``DISCARD_LOAD``
     - A word taken at or before the arm edge is written, but the discard acts after it. The set's complete bit is
       then clear and the next kept word must carry ``sld_first``.
     - ``test=apply_race``, ``test=steer_lock``
   * - A steering write and a tone read of the same macro
     - The read goes first and the write waits in the skid buffer, so tone reads never stall. A word taken at or
       just before the arm edge can be written into the set after a packet start has made it active: tones read
       before the write get the old word, tones read after it the new one.
     - ``test=steer_reset``, with ``sld_valid`` held high behind back-to-back tones
   * - Status bits that change together
     - As under `Register map`_, after the ``STATUS`` bits.
     - ``test=steer_lock``
   * - A sticky event and the arm of an apply with ``CLEAR_STICKY``
     - An event at the arm edge sets its bit after the clear, so the bit stays set. An event before the arm edge
       is cleared, seen only by a read that samples the core between the two.
     - ``test=errors`` (``CLIPPED``, from version 1.2)
   * - A clipping tone and ``rst_n`` alone
     - A tone sent before edge 3 of the reset sets its bits, which edge 4 clears. A tone that would leave at
       edge 3 or later is lost and sets nothing.
     - ``test=core_reset`` (from version 1.2)
   * - ``rst_n`` alone and tones
     - Tones that have not left by edge 3 of the reset are lost with the pipeline, the last taken at edge 3, and
       ``tin_ready`` is low from edge 3. After the release it stays low until an apply is armed. An apply in flight
       during the reset is armed at edge 4 after the release, and the first tone is taken at edge 6. Otherwise
       ``tin_ready`` rises at the first edge after the arm edge, and the first tone is taken at the second. Tones
       are then dropped until a packet start.
     - ``test=core_reset``, ``test=regs_core_reset``
   * - ``rst_n`` alone and steering words
     - Words in flight at the reset belong to no load: the last is taken at edge 3, ``sld_ready`` is low from
       edge 3, and the load set's complete bit is cleared. A word taken at edge 1 or 2 can still be written into the
       load set at edge 3 or 4, which a later load overwrites. After the release the first word is taken at edge 5, or at
       edge 6 when an apply is armed at edge 4. Words are dropped until one with ``sld_first``.
     - ``test=core_reset``
   * - ``rst_n`` alone and the IFFT outputs
     - The ``tout_`` outputs are zero from edge 3 of the reset until the next tone leaves.
     - ``test=core_reset``
   * - ``rst_n`` alone and register accesses
     - Accesses go on as usual. An apply written during the reset waits, and is armed at edge 4 after the release.
     - ``test=core_reset``, ``test=regs_core_reset``
   * - ``rst_n`` alone and an apply that the core has armed
     - An apply armed before edge 4 of the reset is lost with the armed settings, but its handshake goes on. The
       acknowledge has no reset and falls only once the core sees the request low, so ``APPLY_BUSY`` stays high until
       then and an apply queued behind it starts only then. The request falls at the third rising edge of ``cfg_clk``
       after the arm edge, and the core sees it low at the second ``clk`` edge after that. If edge 4 after the release
       comes no later, the core arms the apply again at edge 4. Otherwise ``CORE_RESET`` stays set and ``tin_ready``
       low until the next apply is armed.
     - edge bench ``case=apply_core_reset``, with the reset 2, 3 and 4 edges after the arm edge
   * - ``cfg_rst_n`` alone and register accesses
     - The access taken at edge 2 of the reset is the last, and ``reg_ack`` is low from edge 3. A write taken before
       the reset is lost with the staging registers. The first access after the release is taken at edge 4.
     - ``test=cfg_reset``, ``test=regs_core_reset``
   * - ``cfg_rst_n`` alone and tones, steering words and the IFFT outputs
     - They go on as usual, and the core keeps its settings. An apply in flight ends with the old or the applied
       settings, never a mix. An apply that a packet start holds off is armed if edge 4 of the reset comes after the
       second rising edge of ``clk`` after the strobe that releases the packet-start tone, and is dropped if edge 4
       comes before the first, with either outcome between the two.
     - ``test=cfg_reset``, ``test=regs_core_reset``

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_mode``
     - 1
     - in
     - Test mode.
   * - ``scan_en``
     - 1
     - in
     - Shift enable.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs. Low in the RTL, which has no chains. The flow stitches the chains to these ports.

``scan_mode`` high selects test mode, in which both reset synchronizers are bypassed and the clock gates are
enabled. ``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out``. Both are low in functional
operation.
