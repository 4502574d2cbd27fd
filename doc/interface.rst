Interface
=========

Marowijne-BC is seen from outside through four valid/ready links on the south edge, a request/acknowledge configuration
port on the east edge, two clocks, two resets and the scan pins. This page specifies everything that can be observed at
those ports, and at the ports of the hardened caller partition, fully enough to build a checking testbench from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 943 ps (1.06 GHz); every link is sampled on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to both clocks
   * - ``cfg_clk``
     - in
     - configuration clock, 10 ns or longer, asynchronous to ``clk``. It may stop while ``cfg_req`` and ``cfg_ack``
       are low, but not during a reset
   * - ``cfg_rst_n``
     - in
     - configuration reset, active low, asynchronous to both clocks

Both resets are taken through two-stage synchronizers and act synchronously inside. A reset must be held for its
minimum length with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``cfg_clk`` cycles, whichever is longer
     - the whole core domain: ports, caller ports, dispatch, credits, both merges, the register fabric, every caller,
       ``RUN``, ``SHIFT``, ``WADDR`` and the counters. Weight store contents are kept.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the configuration half of the bridge: ``cfg_ack``, ``cfg_rdata`` and ``cfg_err`` go low

The 64 cycles cover the synchronizer, the registered reset that is sent to each caller, the register fabric's depth of
eight stages in each direction, and two ``cfg_clk`` cycles seen from the core side.

``pls_ready``, ``sti_ready``, ``sto_valid`` and ``call_valid`` are low from the fourth rising edge of ``clk`` after
``rst_n`` falls, and stay low while the core domain is in reset. A beat accepted before that edge is lost with every
other chunk, pulse, call record and state held in the core domain. After ``rst_n`` rises, the readies can be high from
the fourth edge, so the first beat can move at the fifth. Each of these comes one edge later when ``rst_n`` changes
within the synchronizer's setup window. The synchronizer's output is registered once more for each caller and for each
unit of the band, so that every reset net stays within one unit.

A reset of one domain alone leaves the other domain working:

- ``rst_n`` alone: a configuration access whose request rises while the configuration half sees the core domain in
  reset (through its two-stage synchronizer) ends with ``cfg_err`` set, ``cfg_rdata`` zero and no effect. An access that
  is in flight when ``rst_n`` falls ends within 4 ``clk`` and 3 ``cfg_clk`` cycles. It ends normally if its
  acknowledge had already crossed, else with ``cfg_err`` set, and then it may or may not have taken effect. A broadcast
  write cut this way has taken effect in all callers or in none. After ``rst_n`` rises, the core half accepts a request
  only once it has seen ``cfg_req`` low, so a request that was answered during the reset is never performed.
- ``cfg_rst_n`` alone: ``cfg_ack``, ``cfg_rdata`` and ``cfg_err`` are low from the fourth ``cfg_clk`` edge after
  ``cfg_rst_n`` falls. The core domain and its traffic carry on. An access in flight may have taken effect, and its
  acknowledge is not given. After the reset, the next access starts once the core half has finished any access it
  holds and has seen the configuration half's own request low, which ``cfg_rst_n`` clears. ``cfg_req`` must be low
  while ``cfg_rst_n`` is low, since a ``cfg_req`` still high when the reset ends is taken as a new access.
- Both together: each domain is cleared as above. Which reset ends first is free. An access whose request is taken
  before the configuration half sees ``rst_n`` high ends with ``cfg_err`` and no effect, and every later access is
  performed.

Links
-----

Every link moves a beat on a rising edge of ``clk`` at which its valid and ready are both high. A sender that raises
valid keeps it high, with its data unchanged, until the beat moves. Ready may rise and fall at any time.

.. list-table::
   :header-rows: 1

   * - link
     - direction
     - signals
     - beats of one transfer
   * - ``sti_``
     - in
     - ``sti_valid``, ``sti_ready``, ``sti_data[127:0]``, ``sti_last``
     - a state header, then four state beats; ``sti_last`` is high on the fourth state beat only
   * - ``pls_``
     - in
     - ``pls_valid``, ``pls_ready``, ``pls_data[127:0]``, ``pls_last``
     - one pulse a beat; ``pls_last`` is high on the last pulse of a chunk
   * - ``sto_``
     - out
     - ``sto_valid``, ``sto_ready``, ``sto_data[127:0]``, ``sto_last``
     - a state header, then four state beats; ``sto_last`` is high on the fourth state beat only
   * - ``call_``
     - out
     - ``call_valid``, ``call_ready``, ``call_data[63:0]``
     - one call record a beat

The k-th state transfer on ``sti_`` belongs to the k-th chunk on ``pls_``. The chunk's length in the header must equal
the number of its pulses, and every pulse of a chunk carries the header's well. A sender that breaks either rule gets
undefined calls and may stall the design until the next ``rst_n``.

State header (``sti_`` and ``sto_``, first beat):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 5:0
     - ``well``
     - well number
   * - 7:6
     -
     - zero on ``sto_``, ignored on ``sti_``
   * - 15:8
     - ``length``
     - pulses in the chunk, 1 to 128
   * - 23:16
     - ``tag``
     - returned unchanged on ``sto_``
   * - 26:24
     - ``instance``
     - ``sto_`` only: the caller that ran the chunk; ignored on ``sti_``
   * - 31:27
     -
     - zero on ``sto_``, ignored on ``sti_``
   * - 39:32
     - ``calls``
     - ``sto_`` only: call records sent for the chunk, 0 to 128; ignored on ``sti_``
   * - 127:40
     -
     - zero on ``sto_``, ignored on ``sti_``

State beat k (k = 0 to 3) carries hidden values h[16k] to h[16k + 15], with h[16k + i] in bits 8i + 7 to 8i as a
two's-complement byte.

Pulse beat (``pls_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 95:0
     - ``features``
     - feature k (k = 0 to 11) in bits 8k + 7 to 8k, two's complement
   * - 101:96
     - ``well``
     - the chunk's well
   * - 111:102
     -
     - ignored
   * - 127:112
     - ``index``
     - pulse index, returned in the call record

Call record (``call_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - ``index``
     - the pulse's index
   * - 21:16
     - ``well``
     - the chunk's well
   * - 23:22
     -
     - zero
   * - 26:24
     - ``label``
     - 1 A, 2 C, 3 G, 4 T, 5 deletion, 6 merge
   * - 27
     -
     - zero
   * - 30:28
     - ``instance``
     - the caller that ran the pulse
   * - 31
     -
     - zero
   * - 63:32
     - ``score``
     - the winning label's logit, sign-extended to 32 bits

Ordering
--------

Each pulse gives at most one call record, in the order of the pulses within the chunk. A pulse whose winning label is
blank (label 0) gives none. The outcome of every case in which transfers meet is given below.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records and the state of one chunk
     - every call record of a chunk leaves on ``call_`` before the first beat of its state leaves on ``sto_``, also when
       either output is held back by its ready. The receiver must not make ``call_ready`` wait for a beat on ``sto_``
   * - records of chunks on different callers
     - their interleaving on ``call_`` is free; records of one caller keep their order
   * - states of chunks on different callers
     - their order on ``sto_`` is free; the beats of one state transfer are never interleaved with another's
   * - two callers finishing chunks in the same cycle
     - between the two callers, records and states leave in either order, one at a time and with none lost, and
       each caller's records still leave before its state. Each merge takes the next caller in round-robin order
       after the one it took last (caller 0 first after ``rst_n``), but when a caller's record or state reaches the
       merge depends on the traffic in its port, so a checker must accept either order. Both well credits count
       from the same cycle.
   * - two chunks for one caller
     - they run in arrival order, and their states return in that order
   * - several chunks of one well
     - the sender must not send a well's next chunk before its state has returned on ``sto_``; the design does not
       check this
   * - a state transfer that cannot be dispatched yet
     - ``sti_`` takes at most its first two beats and then holds ``sti_ready`` low until a running caller has a free
       well slot and pulse credits for the whole chunk, and fewer than five dispatched chunks wait for their last pulse
   * - pulses that arrive before their chunk's state
     - ``pls_`` takes at most two beats and then holds ``pls_ready`` low until the chunk's state is dispatched; the
       sender must not make a state transfer wait for its pulses to be accepted, nor make a chunk's pulses wait for a
       later chunk's state transfer to be accepted
   * - several callers with room
     - the next caller in round-robin order after the last one chosen takes the chunk; after ``rst_n`` the search
       starts at caller 0
   * - a credit returning while a dispatch is decided
     - a decision reads the room judged from the counters in the cycle before it, and a returned credit reaches the
       counters three cycles after the caller raises ``crd_pulse`` or ``crd_well``. A caller that has exactly enough
       room only with that credit is chosen from the fourth cycle after the return.
   * - credits returned in one cycle by several callers, or a pulse and a well credit by one caller
     - each counter takes its own return in that cycle, and none is lost
   * - a credit returning in the cycle in which a chunk is dispatched to the same caller
     - the counter takes both in that cycle: the return adds one, and the dispatch takes the chunk's length of pulse
       credits and one well credit
   * - a caller stopped (``RUN`` cleared) with chunks in it
     - it receives no new chunk from the next dispatch decision on, finishes every chunk it holds and then reports
       idle; chunks already decided for it are delivered and finished

A chunk of ``length`` pulses is finished on one caller in ``length`` times the cycles a pulse takes, 976 at 16 lanes,
once its pulses are present. A caller's engine starts no new pulse while its record queue of four, or its queue of two
finished states, is full, counting the pulses in the engine. The record presented on ``call_`` is held in an output
register outside the queue, so up to five records of a caller wait while ``call_ready`` is low. A finished state stays
in its queue until its last beat has moved on ``sto_``.
The call merge takes at most one beat every third ``clk`` cycle, and the state merge one every third cycle from
callers 0, 1, 4 and 5 and every fourth from callers 2, 3, 6 and 7. ``call_valid`` and ``sto_valid`` can therefore fall
between beats, also within one state transfer, while ``call_ready`` and ``sto_ready`` are high.

Latency
-------

A beat's latency through the top is counted in rising edges of ``clk``, from the edge at which it moves on one link
to the edge at which it moves on the other. The caller's side is the link of the caller partition (``mbc_caller``)
that runs the chunk. The figures hold when nothing holds the beat back: every ready is high, the caller has room for
the chunk, no other transfer waits ahead of the beat, and for a state every record of its chunk has left ``call_``.
Traffic only adds to them.

.. list-table::
   :header-rows: 1

   * - beat
     - from
     - to
     - callers
     - cycles
   * - state header
     - ``sti_``
     - the caller's ``sti_``
     - all
     - 5
   * - pulse
     - ``pls_``
     - the caller's ``pls_``
     - 1, 2, 3, 5, 6, 7
     - 3
   * - pulse
     - ``pls_``
     - the caller's ``pls_``
     - 0, 4
     - 4
   * - state header
     - the caller's ``sto_``
     - ``sto_``
     - 0, 1, 4, 5
     - 6
   * - state header
     - the caller's ``sto_``
     - ``sto_``
     - 2, 3, 6, 7
     - 7
   * - call record
     - the caller's ``call_``
     - ``call_``
     - all
     - 5
   * - state header held back by its records
     - ``call_``, the chunk's last record
     - ``sto_``
     - 0, 1, 4, 5
     - 6
   * - state header held back by its records
     - ``call_``, the chunk's last record
     - ``sto_``
     - 2, 3, 6, 7
     - 7

Inside an idle caller whose outputs are ready, counted at the caller's own ports:

.. list-table::
   :header-rows: 1

   * - beat
     - from
     - to
     - cycles
   * - pulse, to its call record
     - the caller's ``pls_``
     - the caller's ``call_``
     - the cycles a pulse takes plus 20 (996 at 16 lanes, 844 at 20)
   * - the chunk's last call record, to its state header
     - the caller's ``call_``
     - the caller's ``sto_``
     - 3

Configuration port
------------------

The port is a four-phase handshake on ``cfg_clk``. Every input is captured, and every output is driven, by ``cfg_clk``
flip-flops.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cfg_req``
     - in
     - raised to start an access, held until ``cfg_ack`` is high, then lowered
   * - ``cfg_we``
     - in
     - 1 for a write, 0 for a read; stable while ``cfg_req`` is high
   * - ``cfg_addr[15:0]``
     - in
     - word address; stable while ``cfg_req`` is high
   * - ``cfg_wdata[31:0]``
     - in
     - write data; stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - raised once the access is done, lowered after ``cfg_req`` is seen low
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid while ``cfg_ack`` is high; zero for writes and refused accesses
   * - ``cfg_err``
     - out
     - valid while ``cfg_ack`` is high: the access was refused and had no effect

The host raises ``cfg_req`` only while ``cfg_ack`` is low. Address bits 15 to 12 pick the target.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr[15:12]``
     - target
   * - 0 to 7
     - caller 0 to 7, register ``cfg_addr[11:0]``
   * - 8
     - all callers, writes only; a read is refused
   * - 15
     - the top, register ``cfg_addr[11:0]``
   * - 9 to 14
     - none; every access is refused

An access to an address with no register, a write to a read-only register and a refused guarded access all end with
``cfg_err`` set and no effect.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0xF000
     - ``ID``
     - read
     - 0x4D420108
     - bits 31:16 0x4D42, bits 15:8 version 1, bits 7:0 number of callers (8)
   * - 0xF001
     - ``RUN``
     - read, write
     - 0
     - bit i lets caller i take new chunks; bits 31:8 read zero and are ignored
   * - 0xF002
     - ``IDLE``
     - read
     - 0xFF
     - bit i is set while caller i is stopped and idle; bits 31:8 read zero
   * - 0xF003
     - ``CHUNKS``
     - read
     - 0
     - chunks dispatched, counting modulo 2^32

Caller i is stopped and idle when its ``RUN`` bit is clear, every credit of it is back at the top, and it reports that
it holds no chunk (``reg_idle``). Every record of the caller has then left on ``call_``, but the last beats of its
last state may still wait for ``sto_ready``.

Caller registers
----------------

Caller i's registers lie at 0xi000 plus the offset below. Guarded accesses are refused unless the target caller is stopped
and idle. A broadcast write (0x8000 plus the offset) goes to every caller, and a guarded one is refused, and reaches no
caller, unless all eight are stopped and idle.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - read
     - 0x4D4201nn
     - bits 7:0 the number of lanes (nn), bits 15:8 version 1, bits 31:16 0x4D42
   * - 0x001
     - ``STATUS``
     - read
     - 0x00000001
     - bit 0 holds no chunk, bits 14:8 well slots in use, bits 23:16 pulses written to the pulse FIFO and not yet
       taken by the engine; other bits read zero
   * - 0x002
     - ``SHIFT``
     - read; write guarded
     - 0
     - requantization shifts: bits 3:0 for r, 7:4 for z, 11:8 for n; bits 31:12 read zero
   * - 0x004
     - ``WADDR``
     - read, write, both guarded
     - 0
     - bits 9:0 weight word address; bits 31:10 read zero
   * - 0x008 to 0x00B
     - ``WDATA0`` to ``WDATA3``
     - read, write, both guarded
     - see below
     - parts 0 to 3 (bits 31:0 to 127:96) of a weight word
   * - 0x010
     - ``PULSES``
     - read
     - 0
     - pulses finished, blank or not, modulo 2^32
   * - 0x011
     - ``CALLS``
     - read
     - 0
     - call records that have left the caller, modulo 2^32
   * - 0x012
     - ``CHUNKS``
     - read
     - 0
     - states that have left the caller, modulo 2^32

A write to ``WDATAp`` stores part p in a holding register. A write to ``WDATA3`` then writes the word made of the four
held parts at ``WADDR`` and increments ``WADDR``, wrapping from 1023 to 0. A read of ``WDATAp`` returns part p of the
stored word at ``WADDR`` and leaves ``WADDR`` alone. The holding registers of parts 0 to 2 are cleared by ``rst_n``,
and the weight store keeps its contents through it, so a read after reset returns the word stored before. A read of
``SHIFT`` is not guarded.

The caller counts a record in ``CALLS`` in the cycle after it moves on the caller's ``call_`` link, and a state in
``CHUNKS`` in the cycle after its last beat moves on the caller's ``sto_`` link, so either can count a record or a
state that is still in the top.

Weights and ``SHIFT`` are guarded because the lanes read one weight word in every cycle of a pulse and requantize every
row with ``SHIFT``. A change in mid-pulse would mix old and new values in one well's state, which then carries into every
later chunk of that well.

Configuration cases
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a weight or ``WADDR`` access, or a ``SHIFT`` write, to a caller that is running or holds a chunk
     - refused with ``cfg_err``; the traffic and the caller's results are unchanged
   * - a broadcast guarded write while any caller is running or holds a chunk
     - refused with ``cfg_err``; no caller is changed
   * - a broadcast read
     - refused with ``cfg_err``
   * - the eight responses of a broadcast write
     - the access ends once every caller has acknowledged, in whatever order they do. ``cfg_err`` is set if any
       caller refused it. Every writable caller register is guarded, so the eight callers either all perform the
       write or all refuse it
   * - a ``RUN`` write while chunks flow
     - a dispatch decision uses ``RUN`` as it stood before the edge that writes it. A chunk whose header beat is
       accepted after the write's ``cfg_ack`` never goes to a caller whose bit the write cleared, and may go to a
       caller whose bit it set
   * - a guarded access and the traffic of its target caller
     - they never overlap. Accesses are taken one at a time, so ``RUN`` cannot change while a guarded access is
       open, and a caller that was stopped and idle when the access was decoded receives no chunk until a later
       ``RUN`` write sets its bit
   * - a weight write, then a read of the same word
     - the read returns the written word, since the write's ``cfg_ack`` comes after the word is in the macro. The
       holding registers of ``WDATA0`` to ``WDATA2`` are never read back
   * - a broadcast write of ``WDATA3``
     - every caller writes its own held parts at its own ``WADDR`` and increments its own ``WADDR``, so the callers'
       weight images stay equal only if their ``WADDR`` and held parts were written alike
   * - a read of ``IDLE``, ``CHUNKS``, ``STATUS``, ``PULSES``, ``CALLS`` or a caller's ``CHUNKS`` while traffic runs
     - the value is taken in one ``clk`` cycle between ``cfg_req`` rising and ``cfg_ack`` rising. Whether an event
       in that window is counted is free. The top's ``CHUNKS`` counts a dispatch decision two cycles after it
   * - an access while ``rst_n`` is asserted
     - refused with ``cfg_err``, whatever its address
   * - ``cfg_req`` still high when ``rst_n`` rises
     - ignored until ``cfg_req`` has been seen low

Caller partition ports
----------------------

Each caller (``mbc_caller``) is a hardened partition. Its ports are registered inside it. The links have the formats
above; the caller leaves ``instance`` zero in records and headers, and the top fills it in.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a register of the top. The caller registers it once more, so its control
       outputs take their reset values two cycles after ``rst_n`` falls, and ``reg_req`` and the link valids must
       stay low for two cycles after it rises. It must stay low for at least 60 cycles.
   * - ``sti_*``, ``pls_*``
     - in
     - the caller's input links; the top sends only chunks for which the caller has room
   * - ``sto_*``, ``call_*``
     - out
     - the caller's output links
   * - ``crd_pulse``
     - out
     - one cycle high for each pulse FIFO entry freed
   * - ``crd_well``
     - out
     - one cycle high for each well slot freed, after the slot's last ``sto_`` beat has moved
   * - ``reg_req``
     - in
     - one cycle high to start a register access
   * - ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - the access, valid with ``reg_req``
   * - ``reg_ack``
     - out
     - one cycle high, one or more cycles after ``reg_req``, to end the access
   * - ``reg_rdata[31:0]``, ``reg_err``
     - out
     - valid with ``reg_ack``; ``reg_rdata`` is zero for writes and refused accesses
   * - ``reg_idle``
     - out
     - the caller held no chunk, pulse, state or call record in the previous cycle, with the one exception given
       below
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan shift enable and the four chains

At most one register access is open at a time. A caller starts with 128 pulse credits and 64 well credits. A caller
also refuses on its own, with ``reg_err`` and no effect, a guarded access that reaches it while it holds a chunk. Its
links allow the same order of states and pulses as the top's, within the credits.

.. list-table::
   :header-rows: 1

   * - case at the caller's ports
     - outcome
   * - a guarded ``reg_req`` and the start of a chunk
     - the access is performed if ``reg_idle`` is high in the cycle after ``reg_req``, and refused otherwise.
       ``reg_idle`` is low in the cycle after the header moves on ``sti_``. When no beat moves in the cycle after
       the header, it is high in the next cycle and low from then on. A guarded access
       performed while a chunk starts leaves that chunk's results unspecified. The top never sends the two
       together, and it reads ``reg_idle`` only beside its credit counters, which already count the chunk, so
       ``IDLE`` does not see the extra cycle
   * - state headers ahead of their pulses
     - the caller holds the headers of up to eight chunks whose last pulse has not arrived. A ninth header and the
       beat after it are taken into the link register, and ``sti_ready`` then stays low until after the last pulse
       of the oldest of those chunks has moved on ``pls_``
   * - pulses ahead of their chunk's header
     - ``pls_`` takes at most two beats and then holds ``pls_ready`` low until the header has been taken
   * - an incoming state, an outgoing state and the engine on the state macros in one cycle
     - the engine's load and store go first, then the incoming state, then the outgoing one. A waiting state
       transfer shows only as ``sti_ready`` low or a later ``sto_valid``, and the order of chunks is unchanged
   * - the last record of a chunk and its state
     - ``sto_valid`` for the chunk's header rises no earlier than the cycle after the chunk's last record has moved
       on ``call_``
   * - ``crd_pulse`` and ``crd_well`` in the same cycle
     - independent; each is one cycle high for its own event

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - 1 shifts every chain and opens every clock gate
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - chain k of caller i on bit 4i + k; bits 32 to 34 the top's ``clk`` chains, bit 35 its ``cfg_clk`` chain

Every flip-flop but the synchronizer stages is on a chain. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is high.
``scan_en`` also opens every clock gate, so it must be low in ``func``. After a shift the flip-flops hold the shifted
data, so both resets must be applied before traffic.
