R047: Record interval at 62 bases and with mixed lengths, trials of mends
========================================================================

Release 1.4 (RTL frozen at ``bca3c61``) meets ``(2L + B)/2`` at one draw of
62-base segments (80.10 cycles, the workload run's third phase), but not in
every draw, and reads whose segments differ in length come slower than the
mean of ``(2L + B)/2`` over their segments. This run adds a bench test for
both and tries four changes of the RTL. None of them is in the design: the
RTL, the layout and the sign-off figures of release 1.4 stand.

The test
--------

``+test=throughput`` (commit ``7aec12a``, ``make throughput``) runs nine
cases one after the other, each with 16 candidates a segment, ARREADY
high, the first R beat 64 ``fabric_clk`` cycles after its AR
(``+latency=N`` sets another) and ``m_axis_tready`` high. The interval is
the mean gap between record headers from the 21st record to the last:

- ``segments_62_1`` to ``_8``: eight draws of 50 reads of 124 bases, cut
  62 + 62, with one or two substitutions each, from random places in a
  64k-base reference (``segments_62_draw`` in ``model/gen_cases.py``).
  Limit ``(2 x 62 + 36)/2 + 0.5`` = 80.5 cycles.
- ``reads_230``: 40 reads of 230 bases, cut 108 + 61 + 61, with two
  substitutions each. Limit: the mean of ``(2L + B)/2`` over the three
  segments, 94.67, plus 0.5, so 95.17 cycles.

The test is not in the sign-off's list of runs, which allows 12 and has
12, and CI does not run it. On release 1.4's RTL it fails (the
simulator, through ``make throughput``)::

    FIGURE segment_62_cycles_draw6 81.03
    MISS at 50689.022 ns, core cycle 55763: segments_62_6: 81.03 core cycles a segment, the limit is 80.50
    FIGURE reads_230_cycles 100.88
    MISS at 79861.559 ns, core cycle 87856: reads_230: 100.88 core cycles a segment, the limit is 95.17

The other seven draws read 80.01 to 80.39. The same generator function at
draws 9 to 40, not committed, gave 80.01 to 80.86, with draws 9, 16 and 23
above 80.5. With ``+latency=4`` every 62-base draw passes (79.92 to 80.03)
and ``reads_230`` reads 100.90.

Trials
------

Each trial is a patch of release 1.4's RTL, kept in ``runs/r047/`` and not
applied to the design. The bench ran with Verilator, as in the sign-off's
bench, on the committed cases; figures are the eight 62-base draws, then
``reads_230``, at a read latency of 64 (and of 4 where given).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - 62-base draws 1 to 8
     - ``reads_230``
   * - Release 1.4
     - none
     - 80.01 to 81.03 (draw 6)
     - 100.88
   * - Ring
     - ``ring_and_queue.patch`` without its ``QUEUE_DEPTH`` line: each
       group's reference SRAM becomes 16 rows of 16 words, one row a
       candidate; a segment takes ``ceil((L + B - 1)/32)`` words of every
       row, so a group holds four segments of up to 4 words, or three of 5;
       four slots a group
     - 79.92 to 80.92 (draw 6)
     - 100.81
   * - Queue
     - each group's write queue holds 32 words, not 16
     - 80.08 to 81.10 (draw 6)
     - 100.88
   * - Ring and queue
     - ``ring_and_queue.patch``
     - 78.91 to 78.99; 78.94 to 79.71 at a latency of 4
     - 100.83; 100.67 at a latency of 4
   * - Job buffer
     - ``ring_and_queue.patch``, then ``job_buffer.patch``: a second job
       register between traceback's load and its forward pass, so that the
       load accepts the next best candidate, and frees its slot, while the
       forward pass and the walk hold two segments
     - 78.91 to 79.04; 79.43 to 79.71 at a latency of 4
     - 100.83; 100.69 at a latency of 4
   * - Tokens
     - as the job buffer, with 16 index tokens and bucket entries, not 8
     - 79.29 to 79.38; 79.33 to 79.48 at a latency of 4
     - 100.83; 100.69 at a latency of 4
   * - Late binding
     - ``late_binding_ring.patch``, the ring with late binding: a segment takes its slot
       when its first window's data is next in, not when its first bucket
       heads the bucket buffer; window descriptors are written as each
       window starts, from the burst queue
     - 87.90 to 88.42; with 32-word write queues as well, 79.09 to 79.32
     - 100.66; with 32-word write queues, 99.49
   * - Late binding, three slots
     - ``late_binding.patch``, late binding alone
     - 87.90 to 88.42
     - 101.04

What the trials show, from counts of passive probes bound into the fetch
unit, the realigner, dispatch and the minimizer (Verilator, private, not
kept):

- At 62 bases two limits lie within a few cycles of each other (draw 6).
  With three slots, each slot is held about 480 cycles, the 3 x 160 that
  the lanes give, and a fill of 240 to 267 cycles delays the group's next
  start. With the ring's fourth slot the index tokens hold the minimizer
  instead (in 4,656 of the 5,342 cycles in which its output waited), as
  bucket data waits in the read channel behind windows that the realigner
  takes at its write queues' pace (on release 1.4, between records 24
  and 96, it stalled 683 cycles on a full queue, whose group's port was
  serving dispatch reads). The 32-word queues alone change nothing, since the slots still
  bind. Both together leave room for both: 78.9 to 79.0 cycles at every
  draw.
- Late binding shortens each hold by the window round trip, but a segment
  without a free slot then stops the read channel for both groups, and its
  fill comes in a burst that meets its own group's dispatch reads: the
  realigner stalled on a full queue in 1,210 cycles over the same records
  (with the ring), and the draws came at about 88 cycles. With 32-word queues as well, late binding gave
  the best ``reads_230`` of the trials, 99.49, still 4.3 cycles over its
  limit.
- ``reads_230`` is not set by the reference slots once the ring and the
  queues are in. With them, and with the job buffer and 16 tokens, in a
  private draw of the same recipe (40 reads of 230 bases), both groups'
  lanes scored back to back over 2,400 cycles (scoring ends exactly ``2L +
  B`` apart), while the records left at 100.79 cycles a segment. The limit lies after scoring, in traceback and the encoder,
  whose walk waits for the encoder's input order (as for the reads that
  ``+test=long_traceback`` sends through long tracebacks). That part was
  not mended.

Cost of the ring and queue trial, not synthesized: a fourth descriptor
set and record a group (16 x 49 + 51 bits), 16 more write-queue entries a
group (80 bits each), the ring's pointers, and wider selects in fetch,
dispatch and select, about 4,300 flops in all, against release 1.4's VSS
drop margin of 0.10 mV.

Function of the trials: with ``ring_and_queue.patch``, the sign-off's 12
bench runs, ``+test=long_traceback`` and ``+test=fabric_reset +seed=2``
passed in Verilator (126 at 108 bases, 93.03 at 75, 79.97 in the workload
run's 62-base phase, 163.64 for long tracebacks). The sign-off's bench,
coverage and mutants were not run on any trial, and no trial was laid out.
