R042: Segment interval at 62 to 71 bases, the realigner and the reference slots
==============================================================================

Release 1.3 (RTL frozen at ``11d60f5``) met ``(2L + B)/2`` at 75 and 108
bases a segment, but 124-base reads, cut 62 + 62, came about 90 cycles
apart against 80. The bench's new phase came first, in commit ``b7c47a9``:
the workload run's third phase sends 64 such reads with 16 candidates a
segment, ARREADY high and a read latency of 64, and fails above
(2 x 62 + 36)/2 + 0.5 = 80.5 cycles. On release 1.3's RTL::

    short_segments_62: record headers 24 to 104: 7171 core cycles, 89.64 a segment
    MISS at 43340.666 ns, core cycle 47679: short_segments_62: 89.64 core cycles a segment, the limit is 80.50

After the mend (commit ``bca3c61``) the phase reads 80.10 cycles and the
run passes, with 126 at 108 bases and 93.01 at 75 (``signoff run
signoff/rce_top.toml --only lock,design,bench,mutants``: bench 17 of 17,
mutants 29 of 30 with the PEEK decode of run R015, 20 of 20 in control).

How the cause was found
-----------------------

The measurements below ran private cases through the bench built with
Verilator, with passive probes bound into the realigner, the fetch unit,
the reference SRAM arbiters, the dispatch units and the traceback. Each
case sends 80 reads of ``2L`` bases (or 160 whole reads of ``L`` bases),
with about 1% substitutions and every bucket holding four entries near
the read's place (index_log2 20), ARREADY high and a read latency of 64;
the interval is taken over records 24 to 104. Neither the probes nor the
cases are kept.

1. Counted inside the realigner at 62 bases, release 1.3's was busy in
   93% of the cycles at 0.72 words a cycle. Per 4-word window it spent 4
   cycles writing, about 0.8 stalled on its group's 8-word queue while
   dispatch reads held the port, and about 0.35 waiting for the second
   beat of a window whose first word spans two beats.
2. Queues of 16 and 32 words cut the stalls (82.5 and 82.0 cycles), and
   taking the first beat ahead removed most of the wait at a window's
   start (81.7 and 81.5 cycles with both). A version that also takes a
   burst tag in every cycle (no gap after a bucket beat) and allows 64
   outstanding bursts gained nothing more (81.5).
3. The dispatch then waited for whole segments: each group's three
   reference slots were the limit. A slot was held from its assignment
   through the fill (222 cycles after assignment to launch), the launch
   lead and scoring (``2L + 105`` = 229 cycles) and the select and the
   traceback's load of the best window (36 cycles), 487 cycles against 3 x
   160. Every assignment came one cycle after a slot's release.
4. Releasing the slot when traceback accepts the best candidate, 10
   cycles earlier, brought 62-base segments to 80.1 cycles. The load's
   read request rises in the same cycle and outranks the window writes on
   the port, so the words of the best window are all read before the next
   segment's writes reach the slot.

The mend keeps three parts: the first beat taken ahead, 16-word queues
and the release at the accept. Without the first beat taken ahead,
62-base segments took 81.3 to 82.4 cycles; with 8-word queues, 89.0.

Intervals
---------

Cycles a segment, release 1.3's RTL and the mended RTL, each case
written once (seed 7) and the 62-base one at six seeds.

=================  ===========  ===========  ===========
Bases a segment    (2L + B)/2   Release 1.3  Mended
=================  ===========  ===========  ===========
56                 74           77.46        74.16
58                 76           78.01        76.19
60                 78           78.39        77.99
61                 79           79.25        79.25
62, six seeds      80           89.36-89.81  80.10-80.37
63                 81           89.62        80.98
64                 82           89.90        82.10
66                 84           90.41        83.99
68                 86           90.21        85.97
71                 89           90.30        89.00
72                 90           90.45        89.99
75                 93           93.38        93.00
90                 108          107.97       107.97
=================  ===========  ===========  ===========

Whole reads of 40 to 54 bases take 70.8 to 73.3 cycles a segment on the
mended RTL (40: 70.82, 44: 71.74, 48: 71.83, 50: 73.18, 52: 72.71, 54:
73.34), and 56 bases 74.32: below about 56 bases the 32 outstanding bursts
over the read latency set the rate (the burst queue was full in 58% of the
cycles at 48 bases). At 62 bases the mended realigner writes 0.80 words a
cycle, busy in 95% of the cycles.

The bench's other figures on both RTLs: ``+test=long_traceback`` 163.64
cycles a segment, ``+test=peak`` lanes busy 100%.

Not checked here: the timing and the layout of the mend, which run R043
signs off.
