Replay and ordering models
==========================

Job control's replay, ordering and reset rules are checked with two small
Murphi models before its RTL is written. Both run with rumur from
``model/murphi/check.sh`` (``make model``), outside CI. The models are the
protocol as the specification states it, with the decisions below written
into them.

Models
------

``replay_protocol.m`` is the message model. It holds the upstream sender,
the 2-entry skid, the input gate, the pipeline as one in-order queue of
accepted beats (input FIFO, parser, queues and copier together), the output
assembler, the staging buffer and the m_axis port with its open-packet
record, job control's descriptor pointers and completion queue, and the
completion reader. Each rule is one message or one action of one unit, and
rules interleave freely.

``jobctl_cycle.m`` is the core side of job control, one rule firing per
clk_core cycle. It holds the skid, the gate, the start pointer and its
high-water mark, the extent-information FIFO, the pipeline queue, the
assembler's ``fail_valid`` level and ``flush`` pulse, the replay handshake,
the core reset pipeline (three stages) and the lite copy of the started
pointer, sampled on every other core edge. The environment (upstream beats,
``s_axis_replay_ack``, assembler progress, failures, descriptor writes and
the reset port) is chosen freely in every cycle.

Size
----

.. list-table::
   :header-rows: 1

   * - item
     - message model
     - cycle model
   * - extents (tags equal index)
     - A, B, C
     - A, B, C
   * - input packet
     - first, middle, last
     - first, last
   * - output packet
     - 3 beats
     - not modelled
   * - skid, pipeline, extent info, staging
     - 2, 5 beats, in the pipeline, 2
     - 2, 4 beats, 2, none
   * - integrity failures, format errors, resets
     - 2, 1, 1 (core or lite)
     - 2, none, 1 (core)

The pipeline depth is the smallest at which DR5's case occurs: A under
assembly with its last beat queued, B whole and the first beat of C behind it.

Checks
------

- Ownership: an output packet and a completion belong to the descriptor at
  the head of the order; a failed first pass ends its packet with tlast and
  writes no completion; exactly one completion per descriptor.
- Data: every beat the assembler takes belongs to its current extent, comes
  from the pass that started it (a ghost send count per upstream pass) and
  has the replay bit of that pass. An OK completion never mixes two passes.
- Order: completions and output packets in descriptor order, no interleaving,
  every packet ends with tlast or a close beat, and a close beat never ends
  a packet whose completion was OK.
- Replay: one request per first-pass failure, none after a second failure,
  none while one is pending, and the request only while the gate awaits.
- Deadlock: rumur's ``stuck`` detection (a ``finished`` rule holds the final
  state) and a liveness property that every descriptor can still complete.
- Covers: DR5's case, a failure in the cycle that carries the failed
  extent's own tlast, a packet start in the failure cycle, a core reset
  while a first beat waits in the skid, a request pending at a reset, a
  second failure, a clean replay and a close beat. An unhit cover fails.

Not covered
-----------

- Beat contents, byte counts against clen and dlen, and the parser's skip to
  tlast after a format error (the message model passes the rest of the
  extent through poisoned).
- Descriptor and completion queue depths beyond three, tag reuse, and
  upstream misbehaviour (wrong tag order, replay bit outside a replay).
- The cycle model leaves out the output side, format errors and the lite
  reset; the message model treats a lite reset as one atomic step.
- More than one reset per run and more than two failures.

Decisions
---------

These rules came out of writing the models. The specification must state
each of them.

#. The failure cycle is the first cycle in which job control sees the
   assembler's ``fail_valid``. In that cycle ``in_keep`` and
   ``in_extent_start`` are low. The beat at the skid head is still popped and
   dropped, so packet boundaries stay tracked.
#. A packet start seen in the failure cycle is dropped, and the rewind wins
   over the start pointer's increment in that cycle.
#. ``flush`` is a one-cycle pulse in the cycle after the failure cycle. It
   clears the pipeline and the extent-information FIFO. Nothing is kept
   between the failure cycle and the flush, because of rule 1.
#. The rewind target is the descriptor index that job control recorded for
   the extent under assembly. It is never looked up by tag, because tags need
   not be unique in the descriptor queue.
#. A descriptor is started when its first beat leaves the skid with
   ``in_extent_start``, not when the beat is accepted at the port. A
   descriptor whose first beat is still in the skid at a rewind or a reset is
   unstarted.
#. Job control keeps a started high-water pointer that a rewind does not
   move back. A core reset aborts every descriptor from the completion
   pointer up to it, including one rewound for a pending replay and the later
   ones flushed with it. After RESTART the start pointer equals the
   high-water pointer, and the upstream resumes with the first descriptor
   that had not started.
#. The input gate pops nothing while ``core_port_rst`` is high, so the started
   pointer is frozen from the cycle after the reset port is seen low. Lite
   copies the pointer on every lite edge until core leaf reset, and the
   aborts use that copy.
#. A completion is written when the extent's last beat is accepted at
   m_axis, not when it enters the staging buffer. A core reset loses the
   staged beats, so an earlier completion would report OK for an extent cut
   by a close beat. An extent whose tlast had not been accepted is ABORTED.
#. A lite reset clears the completions of staged beats. Those beats still go
   out, but their completions never reach the new queue.
#. A pending replay request falls with either reset. If the upstream took it
   in the same edge, it discards the replay before RESTART like any other
   old extent.
#. After a close beat the assembler sends nothing until it has gone, even if
   RESTART was written earlier.
#. The upstream ends the packet it is sending with tlast at its next beat
   after taking the request. If the request met the failed extent's own
   tlast, it sends no extra beat and starts the replay directly.
#. The fail interface carries a descriptor index, and ``fail_index`` stays
   valid with ``fail_valid`` even after the assembler has finished the fill.

Counterexamples and bench cases
-------------------------------

Each counterexample below was found on the model's first draft and led to
the rule named. Beats are written extent.beat (A.F, A.M, A.L), a prime marks
the replay bit.

.. list-table::
   :header-rows: 1

   * - bench case
     - sequence
     - expected
   * - ``reset_replay_pending``
     - descriptors A, B, C, RESTART; A.F, A.M accepted; integrity failure
       injected in A (first pass); core reset before A is resent
     - A, B, C ABORTED as far as started (rule 6); after RESTART nothing
       is admitted until an unstarted descriptor; no second request for A
   * - ``reset_in_start_cycle``
     - descriptor A, RESTART; A.F offered so that it leaves the skid in the
       cycle whose edge first samples ``rst_core_n`` low
     - A completes ABORTED (rule 7)
   * - ``start_in_failure_cycle``
     - descriptors A, B, RESTART; A.F, A.L, B.F back to back; failure in A
       such that ``fail_valid`` rises in the cycle B.F leaves the skid
     - B.F dropped, ``s_axis_replay_tag`` = A, A' then B admitted, order A, B
       (rules 1, 2)
   * - ``reset_after_ok_completion``
     - descriptor A, RESTART; A sent whole; ``m_axis_tready`` low after A's
       first output beat; core reset once A's last beat is staged
     - close beat ends A's packet, A completes ABORTED, never OK (rule 8)
   * - ``fill_ends_before_ack``
     - failure in A's first pass with ``s_axis_replay_ack`` held low until
       A's poisoned fill has ended
     - request tag A, A' admitted (rule 13)

The cases of the design review's DR5 are covered by the models and also go
into the bench: ``replay_dr5`` (A, B, C back to back, failure in A while B
and the head of C are parsed), ``replay_own_tlast`` (the request in the cycle
A.L is at the skid head) and ``replay_second_failure`` (failures in A and in
A').

A check is seen to fail on a bad input. A copy of the message model whose
flush leaves the youngest accepted beat behind printed
``Assertion failed: ... beat without extent information`` after 2,767 states,
and ``check.sh`` exited with 1. With ``GATE_ON_FAIL_VALID`` false the cycle
model reports ``request only while awaiting`` (rule 2), with
``GATE_STOPS_ON_PORT_RESET`` false it reports ``started descriptors lost at
core reset`` (rule 7), and with ``COMPLETE_AT_PORT`` false the message model
reports ``OK completion whose output was still staged`` (rule 8).

Results
-------

``check.sh`` on 4 threads, rumur 2025.02.02, C built with ``-O2 -mcx16``:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``jobctl_cycle``
     - 44,379
     - 897,978
     - 5 s
     - no error, every cover hit
   * - ``replay_protocol``
     - 2,406,532
     - 8,621,940
     - 28 s
     - no error, every cover hit

Both runs include deadlock and liveness checking.
