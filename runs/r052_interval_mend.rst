R052: Records at the mean of (2L + B)/2 for reads cut 108 + 62 + 62 and for reads of 108 and 15 bases in turn
=============================================================================================================

Release 1.5 (RTL of commit ``2537175``) met ``(2L + B)/2`` for one length
from 56 to 108 bases and for reads cut 108 + 61 + 61, but two mixes of
lengths came slower than the mean over their segments. Commits ``734faa3``
and ``ad2d36b`` gave the bench's ``+test=throughput`` (``make
throughput``) two cases that fail on that RTL, each with the mean of ``(2L
+ B)/2`` over the records measured plus 0.5 cycle as its limit:

- ``reads_232``: 120 reads of 232 bases, cut 108 + 62 + 62, 16 candidates a
  segment, read latency 64. 98.68 cycles against a limit of 95.83.
- ``short_after_long``: 300 reads, alternately 108 and 15 bases. 88.12
  cycles against a limit of 79.83 (79.33 over the 279 records measured,
  79.5 over whole pairs). The case had 80 reads before, over which the
  measured window's mean is 78.71.

Passive probes bound into the bench (private, not kept) traced three
causes, on private draws of the same two recipes (120 reads of 232 bases
and 300 reads of 108 and 15 bases, other seeds), which read 98.68 and
88.11 on that RTL.

Causes
------

**Reference slots.** A 108-base segment takes 5 words of every candidate
row and a 62-base one 4, so a group holds three slots of 108 + 62 + 62 and
never four (17 of 16 words). In the 232-base draw every group scored its
segments in the order 108, 62, 62, and each 108-base slot was assigned 2
cycles after the slot before it was freed. A slot was held about 590
cycles (fill 238, lead to scoring 74 to 94, scoring 252, select 26) against
the 572 that three segments give the group, and the lanes idled 20 cycles
before every 108-base segment: 592 cycles for each group's three, 98.67 a
segment. At a read latency of 16 fabric cycles the same draw read 95.36.

**Direction SRAM pair.** A pass wrote 2L + 16 words into one SRAM of its
lane's pair and then held until the walk took the segment, and the walk
of the segment before read the other SRAM. A 15-base segment after a
108-base one finished its pass early and held its SRAM until the long
segment's walk ended, so the next long pass started only then, and a
group took about 352 cycles for each pair (88.11 a segment) against the
lanes' 318.

**Dispatch.** With the first two mended, the draw of 108 and 15 bases read
81.43, and the lanes idled before every 108-base segment. First, the query
buffer freed only when the launched segment's query moved into the
shifter, ``B + 34`` cycles after its launch, and the next query read then
took about 5 cycles: 75 cycles from a 15-base segment's launch to the next
launch, against its 66 (8 idle cycles a pair). Second, the engine that
scored the 108-base segment two before stayed busy until its last base,
``2L + B + 68`` cycles after its launch, and launches fall on alternate
cycles: 322 cycles a pair against 318 (4 idle cycles).

The mend
--------

Commit ``6f06621`` changes the RTL of fetch, dispatch and traceback, with
the seven SRAMs kept:

- Dispatch tells fetch which slot's scoring ends in 64 cycles
  (``ENDING_LEAD``), and fetch counts that slot's words as room for the
  next assignment, which still needs a free slot record. The realigner
  holds a slot's writes until every word of it has been freed
  (``slot_writable``).
- The forward pass writes the even cells of cycle ``2p`` and the odd cells
  of cycle ``2p + 1`` as word ``p``, so a segment takes ``L + 8`` words,
  each SRAM holds two segments, one a half, and the pass writes in every
  other cycle. The walk reads up to four words ahead and gives way to the
  pass's writes in one SRAM, takes one step a cycle in every direction, and
  holds the next scored segment in a register of its own.
- Dispatch keeps two query buffers, and an engine takes its next launch two
  cycles before its done as well, with the last base's flags and the done
  pulse kept in tail registers.

The RTL has 1,568 more flops (38,745 core flops by synthesis), more than
the 96 core chains of 400 hold, so the top has 100 core chains and 204
scan ports, and the SDC's scan port ranges and the flow's chain count
follow.

Bench
-----

On commit ``6f06621`` the sign-off's 12 bench runs, ``+test=throughput``,
``+test=long_traceback``, ``+test=fabric_reset +seed=2``,
``+test=stalls +seed=4`` and ``+test=peak`` pass with the simulator, and
``signoff run signoff/rce_top.toml --only lock,design,bench,coverage,mutants``
passed: bench 17 of 17, coverage 3 of 3, mutants with the one survivor of
run R015 (the input port's PEEK decode).

=============================================  ==============  ===============
Figure (limit)                                 Commit 2537175  Commit 6f06621
=============================================  ==============  ===============
``reads_232`` (95.83)                          98.68           95.16
``short_after_long`` (79.83)                   88.12           79.45
62-base draws 1 to 8 (80.5)                    79.47 to 79.78  79.47 to 79.80
``reads_230`` (95.17)                          94.72           94.74
Workload run, 108 / 75 / 62 (126 / 93.5 /      126 / 92.96 /   126 / 92.96 /
80.5)                                          79.99           79.99
Long tracebacks (126.03)                       126.03          126.03
=============================================  ==============  ===============

At a read latency of 4 fabric cycles every case of ``+test=throughput``
passes (``reads_232`` 95.54, ``short_after_long`` 79.49, the 62-base draws
80.05 to 80.15). At a latency of 64 no window write waited for its slot in
``reads_232``, ``short_after_long`` or 108-base reads; at a latency of 4
the writes waited in 6,830 cycles of the whole run.

Private draws of other mixes, by the same recipe as the bench's cases (16
candidates a segment, latency 64) and not kept, against the mean over the
records measured:

==========================  ======  ==============  ===============
Reads                       Mean    Commit 2537175  Commit 6f06621
==========================  ======  ==============  ===============
236 bases (108, 64, 64)     96.67   98.57           96.66
240 bases (108, 66, 66)     98.00   98.54           97.91
94 and 62 in turn           95.91   97.80           95.85
100 and 64 in turn          99.90   101.49          100.53
108 and 70 in turn          106.89  107.93          107.06
108 and 20 in turn          81.80   88.06           81.87
108 and 25 in turn          84.31   88.13           84.40
108 and 30 in turn          86.82   88.31           87.07
==========================  ======  ==============  ===============

Reads of 100 and 64 bases in turn are 0.63 over their mean in 200 reads,
though neither group's lanes idled after cycle 3,000: the groups took runs
of five segments of one length and finished 170 cycles apart, which the
window's last record counts. Over 600 reads the same recipe read 100.16
against 99.97.

A review of the changed plan found the rows R5-1 to R5-4 of the design
review. The plan now states that an early offer needs a free slot record
and that a late accept makes the writes wait, and corrects two figures.

Layout and sign-off
-------------------

``make tile THREADS=8`` synthesized the tile again, because the package
file changed, and its netlist came out as before, so no later tile stage
ran. ``make top THREADS=8`` built the top from synthesis. The cells asked
for a 139.86 um spine at 58% row use; the die goal kept it at 115.02 um,
with its rows 71.7% used (68.6% in run R049), and placement raised its
target density to 0.83. Scan stitching put 38,745 core flops in 100 chains
of at most 388. Global routing left 32 gcell edges over the derated
capacity after the first routing and 29 after repair (70 and 120 in run
R049), each over by one track, and detailed routing left 0 markers.

``signoff run signoff/rce_tile.toml -j 4 --record`` gave ``SIGNOFF PASS
rce_tile: 27 passed``, with the 12 figures of run R048. ``make signoff-top
THREADS=8 RECORD=1`` failed on two checks::

    FAIL  ir           1 of 2 items passed, 2388 s
            fail drop/VSS: 1.913 % (at most 1.9), 13.4 mV at clkbuf_leaf_302_core_clk (273.51, 138.32)
    FAIL  clocks       30 of 33 items passed, 3922 s
            fail slew/func/TT: 64.452 ps (at most 60), u_fetch.u_realign.skew[1]$_DFFE_PP_/CLK; 15 of 41177 pins over
    SIGNOFF FAIL rce_top (not signed off): 26 passed; failed: ir, clocks; open: placement, macros; not applicable: frozen, antenna, rebuilt, record

Every other check passed, with the placement and macros checks open on
their 'tool:' rows (77,974 overlaps): setup +60.2 ps at SS, hold +3.3 ps
at FF, 63 of 63 slack items, crossings 14 of 14, equivalence, LVS, the
DRC of the run's draw (0 judged markers), gatesim 24 of 24, mutants 29 of
30, faults 3 of 3, coverage 98.95% of lines and 97.00% of branches, and
power 167.42 mW at the peak load.

The VSS drop was 13.39 mV at the spine's east end (x = 273.5 um, 46 um
beyond the last VSS column) and 12.59 mV at its west end, about 68 um
beyond the first. 916 of the 1,568 new flops are in the two traceback
lanes, which stand at the spine's east end. The flow's IR estimate with the sign-off's instance power, on the
placed top with the grid built again, moved the west end by +0.52 mV and
the east end by -0.45 mV when the bump columns moved from 1.5 to 3.0 um
east of the centre; from the sign-off's figures, both ends come to about
13.0 mV at 2.75 um. The estimate, on this placement, put the worst drop at
the west end (13.73 mV), 1.14 mV over the sign-off's, and its grid built
again on the routed database gave 16.17 mV, so only its differences were
used.

The slow clock edge was on one leaf of the core tree that held 15 flops
and the clock pins of two traceback SRAMs (``u_traceback0`` SRAM 1 and
``u_traceback1`` SRAM 0), because the flow hung each SRAM on its nearest
leaf. The next layout, run R053, gives each leaf one SRAM at most and
moves the bump columns to 2.75 um east of the centre.
