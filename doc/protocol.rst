Protocol models
===============

The top hands chunks to the callers and merges their results. Four mechanisms carry that protocol: the dispatch with its
per-caller credit counters, the chunk-order queue that pairs the k-th state on ``sti_`` with the k-th chunk on ``pls_``,
the call merge, and the state merge with its call-before-state rule. Two Murphi models check them before and alongside
the RTL. The rules that follow from them are part of the specification and add to the ordering cases of the Interface
chapter.

Models
------

``model/murphi/messages.m`` works at the level of messages. A state transfer, a pulse, a record and a credit each move
in one step, and any enabled step can come next. ``model/murphi/dispatch.m`` works cycle by cycle. One step is one
``clk`` cycle of the dispatch, the pulse router and the credit counters, with every input of that cycle (a header, a
pulse, credit returns, a ``RUN`` write) chosen freely.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - contents
   * - ``messages.m``
     - 2 callers, 2 wells, chunks of 1 or 2 pulses, 2 pulse credits and 2 well slots per caller, a record queue of 1
       in each caller, 2 records and 1 state in the top's outputs
     - sender (pulses may come before their state), dispatch with credit counters and round robin, chunk-order queue
       of 4, pulse router, callers (slot ring, pulse FIFO, engine with blank and non-blank results, record queue,
       state return after the chunk's records), call merge, state merge with the per-caller record count, credit
       returns, ``RUN`` cleared at any time and set again once the caller is idle, ``IDLE``
   * - ``dispatch.m``
     - 2 callers, chunks of 1 or 2 pulses, 3 pulse credits and 3 well slots per caller
     - header at the head of ``sti_``, room judged a cycle ahead of the decision from the registered counters, round
       robin, registered credit returns, chunk-order queue of 4 with pop at a chunk's first pulse, pulse router, the
       state and pulse registers toward the callers, the west pulse stage in front of caller 0, and callers reduced
       to a FIFO count and a ring of slots that free their credits at any time the protocol allows

Each chunk carries its well and a tag that the sender flips for every new chunk of a well. In the messages model the
pulse credits equal the longest chunk, as in the design (128 and 128). The dispatch model needs three credits of each
kind per caller, because only then can five dispatched chunks wait for their last pulse. The checks are:

.. list-table::
   :header-rows: 1

   * - kind
     - check
     - model
   * - ownership
     - a state reaches a caller only with a free slot, and a pulse only with a free FIFO entry
     - both
   * - ownership
     - credits are conserved: counter, returns in flight and what the caller owes add up to the start value
     - both
   * - ownership
     - counters never underflow and never exceed their start values
     - both
   * - ownership
     - every pulse reaches the caller that holds its state and pairs with that state
     - both
   * - data
     - every record and state returns with its chunk's well and tag, from the caller that ran it, and the ``calls``
       field equals the records sent
     - messages
   * - order
     - the records of a chunk leave before its state, the records of one caller leave in order, and the states of one
       caller leave in dispatch order
     - messages
   * - order
     - every decision takes the first eligible caller after the last one chosen
     - dispatch
   * - idle
     - ``IDLE`` is set only when the caller holds no chunk and no record of it is left in the top
     - messages
   * - progress
     - from every reachable state, every chunk can be dispatched and returned and every stopped caller can drain
     - both

A message that no state expects is an error in the messages model, for example a state for a caller without a free
slot or a pulse for a caller that does not hold its chunk.

Results
-------

``make model`` builds both models with rumur, compiles them with ``cc -O2 -mcx16`` and runs each with two threads. It
fails if either model finds an error or runs past five minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (2 threads)
     - result
   * - ``messages.m``
     - 3,196,976
     - 17,489,216
     - 92 s
     - no error
   * - ``dispatch.m``
     - 1,074,569
     - 33,546,810
     - 263 s
     - no error

With only the stalls that the Interface chapter states, ``dispatch.m`` overflows the chunk-order queue. Five headers
arrive before any pulse and find callers with room, and the fifth decision finds the queue full::

   The following is the error trace for the error:
           chunk-order queue overflow
   ...
   State Space Explored:
           112275 states, 1459296 rules fired in 5s.

Because a sender may run any number of states ahead of their pulses, the dispatch holds a header while the queue is
full (rule 1 below), and the model passes with that stall. The full design can have 512 chunks in flight, so the
overflow is reachable there as well.

Each model was also run once with a seeded error, and then restored:

.. list-table::
   :header-rows: 1

   * - model
     - seeded error
     - result
   * - ``messages.m``
     - the state merge no longer waits for the caller's record count to reach zero
     - "state left before the records of its chunk" after 8 steps: the one pulse of a chunk gives a record, the
       record waits in the top's call output, and the state leaves on ``sto_`` first
   * - ``messages.m``
     - the dispatch asks for one pulse credit more than the chunk length
     - liveness "every chunk returns" violated: a chunk of two pulses is never dispatched to a caller with two credits
   * - ``dispatch.m``
     - the round robin always starts at caller 0
     - "round robin passed over an eligible caller" after 4 cycles
   * - ``dispatch.m``
     - the west stage takes every routed pulse, not only those for caller 0
     - "pulse reached a caller before its state" after 6 cycles: a pulse routed to caller 1 also reaches caller 0

Rules
-----

These rules close cases that the Interface chapter leaves open. Each has a directed test below.

1. The dispatch holds a state header while five dispatched chunks wait for their last pulse: four in the chunk-order
   queue and one whose route the pulse router holds from before its first pulse until its last. Such a header waits
   as it would for a caller with room, and it is dispatched once the oldest of them has had its last pulse routed.
   The dispatch model's queue of four pops at a chunk's first pulse. With no chunk part-way through its pulses, the
   model holds a header one chunk earlier than the design. While a chunk streams its pulses, it holds headers as the
   design does.
2. A pulse is routed only once the state of its chunk has been dispatched. Until then ``pls_`` accepts at most the two
   beats that its port register holds. A sender may present pulses before their state, but it must not make the state
   transfer wait for those pulses to be accepted. Since a header can wait for room that only earlier pulses free, and
   for the limit of rule 1, the sender must not make a chunk's pulses wait for a later chunk's state transfer to be
   accepted either.
3. Likewise, ``sti_`` accepts at most two beats of a transfer that cannot yet be dispatched. The transfer completes
   (``sti_last`` accepted) only after its dispatch.
4. The state merge starts a caller's state transfer only while no record taken from that caller is still in the top. A
   caller raises ``sto_valid`` for a chunk no earlier than the cycle after the chunk's last record moved on its
   ``call_`` link, so that the top has counted that record. A state can therefore also wait for the records of the
   same caller's later chunks. That order is allowed, so the receiver must not make ``call_ready`` wait for a beat on
   ``sto_``.
5. ``IDLE`` bit i covers what is owed to caller i, not the caller's results on their way out of the top. Its credit
   counters at their start values already imply that nothing is queued toward it. When the bit is set, every record
   of the caller has left ``call_``, but the last beats of its last state may still wait for ``sto_ready``.
6. A ``RUN`` write takes effect at decisions from the second cycle after the core register is written, because the
   room for a header is judged a cycle ahead of its decision. A chunk whose header beat is accepted on ``sti_`` after
   the write's ``cfg_ack`` never goes to a caller whose bit the write cleared, unless a later write sets it again.
7. After ``rst_n`` the round robin starts at caller 0. A decision takes the first caller after the last one chosen
   that is running and has room.
8. A credit returned by a caller can be used by a decision from the fourth cycle after its ``crd_pulse`` or
   ``crd_well`` is high, because the port and the dispatch each register the return, the counters take it, and the
   room for a header is judged from the counters a cycle before the decision.

Directed tests
--------------

Every test starts after ``rst_n`` with ``pls_valid``, ``sti_valid`` and the ready inputs as stated, and checks every
record and state against the reference model. "Outputs ready" means ``call_ready`` and ``sto_ready`` held high. The
"all-A weights" are zero weights with output bias 100 for label A and 0 for the other labels, so that every pulse gives
a record with label A. The "all-blank weights" have bias 100 for blank instead, so that no pulse gives a record.

.. list-table::
   :header-rows: 1

   * - test
     - from
     - sequence
     - expected
   * - ``proto_call_before_state``
     - seeded merge error, rule 4
     - All-A weights, ``RUN`` = 0x01, ``call_ready`` low and ``sto_ready`` high. One transfer for well 9, length 2, tag
       0x5A, then its two pulses. Hold ``call_ready`` low for 4,000 cycles, then raise it.
     - ``sto_valid`` stays low while ``call_ready`` is low. Two records (well 9, label A, instance 0) leave, and the
       ``sto_`` header beat (well 9, tag 0x5A, instance 0, calls 2) moves only after the second record has moved.
   * - ``proto_blank_chunk``
     - blank results in the messages model
     - All-blank weights, ``RUN`` = 0x01, ``call_ready`` low and ``sto_ready`` high throughout. One transfer for well
       4, length 2, and its two pulses.
     - No record. The state leaves with calls 0 although ``call_ready`` never rises.
   * - ``proto_order_queue_full``
     - queue overflow, rule 1
     - ``RUN`` = 0xFF, outputs ready, ``pls_valid`` low. Transfers for wells 0 to 5, length 1, back to back. After 200
       cycles, the six pulses in order.
     - Transfers 0 to 4 complete and go to callers 0 to 4. The ``sti_last`` beat of transfer 5 is not accepted while
       ``pls_valid`` is low, and transfer 5 completes after the pulse of chunk 0 is accepted. All six chunks return,
       chunk k from caller k.
   * - ``proto_pulses_first``
     - rules 2 and 3
     - ``RUN`` = 0x01, outputs ready. The three pulses of a chunk for well 7 are presented with ``sti_valid`` low for
       100 cycles, then its transfer.
     - At most two ``pls_`` beats are accepted before the ``sti_`` header beat. No ``call_`` or ``sto_`` beat appears
       before the transfer. The chunk then returns from caller 0 with its records before its state.
   * - ``proto_stop_running_caller``
     - ``RUN`` cleared in the messages model, rules 5 and 6
     - ``RUN`` = 0x03, outputs ready. Chunk A (well 1, length 2) and chunk B (well 2, length 2). After the ``sti_last``
       of B, write ``RUN`` = 0x01 and wait for ``cfg_ack``. Chunks C (well 3) and D (well 4), length 1. Read ``IDLE``
       until bit 1 is set. Write ``RUN`` = 0x00, present chunk E (well 5, length 1) for 200 cycles, then write ``RUN``
       = 0x02.
     - A runs on caller 0 and B on caller 1, and B finishes there. C and D run on caller 0. When ``IDLE`` bit 1 is
       read as set, every record of B has left ``call_``. E is not dispatched while ``RUN`` is 0x00, so its
       ``sti_last`` is not accepted, and it then runs on caller 1.
   * - ``proto_round_robin``
     - seeded round-robin error, rule 7
     - ``RUN`` = 0xFF, outputs ready. Ten chunks (wells 0 to 9, length 1) with their pulses. Then write ``RUN`` = 0x05
       and send four more chunks (wells 10 to 13).
     - The first ten chunks run on callers 0, 1, 2, 3, 4, 5, 6, 7, 0, 1 and the last four on callers 2, 0, 2, 0, as
       read from the instance field of their states.
   * - ``proto_pulse_credits``
     - seeded credit error, rule 8
     - ``RUN`` = 0x01, outputs ready. Chunk A (well 0, length 128), chunk B (well 1, length 1), chunk C (well 2,
       length 128), each transfer presented as soon as the previous one completes, and every pulse as soon as
       ``pls_ready`` allows.
     - The credit returns are not visible at the ports of ``mbc_top``, so the test bounds each dispatch by A's
       records. B's transfer completes after A's first pulse is taken and before A's first record. With C of length 2,
       C's transfer completes between A's first and third records, and at most two beats of C are taken while it
       waits. The delay of rule 8 itself is checked only in the top's developer bench.
   * - ``proto_well_reopened``
     - a well credit still in flight in the messages model
     - ``RUN`` = 0x01, outputs ready. 64 chunks for wells 0 to 63, length 1, back to back. In the cycle after the
       ``sto_last`` of well 0's state, a new transfer for well 0 with a new tag.
     - The new chunk runs on caller 0 after the other 63 chunks and returns with the new tag. No chunk is lost and
       nothing stalls.

Every check uses the ports of ``mbc_top`` only.

Limits of the models
--------------------

The messages model moves a whole state transfer in one step, so it does not see rules 2 to 4 at the level of beats.
Its port registers are folded into the sender, so a header counts as accepted when it is dispatched and a pulse when it
is routed. It has no configuration port, no reset and no data values. A caller that is set running again before it is idle behaves as
one that was never stopped, so that case is not explored separately. The call and state merges choose freely among
the callers, which includes their round robin. The sender keeps to the rule that a well's next chunk waits for the
previous state, and the model does not check a sender that breaks it.

The dispatch model has no wells, data or merges, and it reduces each caller to its FIFO count and the untaken pulses of
its slots. It omits the four state beats that follow a header, so decisions can come in every cycle, which is more
than the link allows. The pulses of a chunk are presented only after its header, because the messages model covers
pulses that come first. ``RUN`` is toggled only in cycles with a header present, since it is read only then. A credit
return passes one register instead of the port's and the dispatch's two, because the second only delays a return that
a caller may make in any cycle. With both, the model ran past five minutes. Caller 0 stands for callers 0 and 4,
whose pulses pass the west stage a cycle after the router's register. The stage has no ready in the model, since a
pulse reaches a caller only against a credit and so always finds room, and the router routes a pulse in every cycle
instead of every second. With the stage the model takes 263 s of its five minutes. The state merge's registered start
is not in either model, because the messages model moves a state in one step.

Both models run at two callers. The round-robin check compares each decision with its definition, which bounds the
wait of a caller that stays eligible to one decision per other caller. A model of eight callers with full credit
counts was not run.
