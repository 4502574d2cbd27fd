Caller microarchitecture
========================

The caller (``mbc_caller``) is split into an engine, which computes, and a shell, which holds chunks, pulses and states
and talks to the top. Both run on ``clk`` and use the synchronous ``rst_n``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - ingress
     - ``mbc_ingress``
     - ``sti_`` and ``pls_`` link registers, header decode, slot allocation in arrival order, state writes
   * - pulse FIFO
     - ``mbc_pulse_fifo``
     - two ``fakeregfile_128x64`` side by side, 128 entries of 128 bits, a prefetched head register
   * - state buffer
     - ``mbc_state_buffer``
     - two ``fakeram7_64x256`` in parallel, one 512-bit slot for each of 64 chunks, arbitration of its one port
   * - weight store
     - ``mbc_weight_store``
     - four ``fakeram_256x128``, the lanes' read sequence, the bias reader, the host port
   * - weight aligner
     - ``mbc_weight_aligner``
     - L weight bytes a cycle (7 in the output group) from the word stream
   * - sequencer
     - ``mbc_sequencer``
     - column, group and pulse counters, pulse and chunk starts, stalls between pulses
   * - lanes
     - ``mbc_lane``
     - operand registers, 8 x 8 multiply, product register, 24-bit accumulate, n-row second accumulator, 48-bit result
       register
   * - state register
     - ``mbc_state_register``
     - 512-bit current state, 512-bit next state, the byte selects that broadcast one state byte to all lanes
   * - activation and update
     - ``mbc_activation``
     - bias add, requantize, sigmoid and tanh, r and z stores, the update, one row a cycle
   * - output layer
     - ``mbc_output_layer``
     - label bias add, greedy argmax, blank drop
   * - egress
     - ``mbc_egress``
     - call record queue, ``sto_`` stream from the state buffer, credit returns
   * - registers
     - ``mbc_caller_regs``
     - ``reg_`` access, ``SHIFT``, ``WADDR``, ``WDATA``, counters, status

Slots are used as a ring: the ingress takes them in arrival order, the engine runs their chunks in that order, and the
egress frees them in that order. A slot holds the chunk's starting state, and then its final state.

Engine and shell
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``pulse_valid``, ``pulse_features[95:0]``, ``pulse_meta[31:0]``, ``pulse_last``
     - shell
     - the FIFO head; valid only once the chunk's state is in its slot. ``pulse_meta`` holds the pulse index
       (bits 15:0), the well (21:16) and the chunk's tag (31:24), which the engine returns untouched
   * - ``pulse_take``
     - engine
     - one cycle high as the engine takes the head; the shell then frees the entry
   * - ``state_load``
     - engine
     - one cycle high at the first pulse of a chunk; the shell reads the chunk's slot at once
   * - ``state_load_data[511:0]``
     - shell
     - valid exactly two cycles after ``state_load``
   * - ``state_store``, ``state_store_data[511:0]``
     - engine
     - one cycle high after the chunk's last h' byte is written; the data stay unchanged for 64 cycles
   * - ``state_store_done``
     - shell
     - one cycle high once the slot is written
   * - ``result_valid``, ``result_label[2:0]``, ``result_score[31:0]``, ``result_meta[31:0]``, ``result_last``
     - engine
     - one cycle high for every pulse, blank or not, in pulse order; ``result_meta`` and ``result_last`` are the
       pulse's ``pulse_meta`` and ``pulse_last``
   * - ``engine_hold``
     - shell
     - the record queue of four or the queue of two finished states is full, counting the pulses in the engine; the
       engine starts no new pulse
   * - ``engine_idle``
     - engine
     - no pulse is in the engine and no state store is open
   * - ``scan_en``
     - shell
     - the test enable of every clock gate
   * - ``shift_r``, ``shift_z``, ``shift_n`` (4 bits each)
     - shell
     - from ``SHIFT``
   * - ``host_req``, ``host_we``, ``host_addr[9:0]``, ``host_wdata[127:0]``
     - shell
     - a host access to the weight store, only while the caller is idle
   * - ``host_ack``, ``host_rdata[127:0]``
     - engine
     - one cycle high when the access is done

The engine has the state buffer's port whenever it asks. The ingress and the egress take the other cycles.
