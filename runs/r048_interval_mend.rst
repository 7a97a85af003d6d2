R048: The interval mend in RTL, its layout and sign-off (VSS drop over)
=====================================================================

Run R047 showed two limits on the record interval. With three 80-word
slots a group, a slot was held for all of the 3 x 160 cycles that the
lanes give at 62 bases, and one draw of eight came at 81.03 cycles; a
fourth slot alone moved the limit to the realigner's 16-word write
queues. Reads cut 108 + 61 + 61 came 100.88 cycles apart against 94.67,
and with the slots relieved the lanes scored back to back while the
records still left at 100.8.

That second limit was traced to the traceback lane. Its forward pass of a
segment can start only once the walk of the segment two before has left
the direction SRAM that it will write, and the walk took two cycles a
step. Where a 108-base segment is followed by a 61-base one in a group,
the walk of the long one (about 222 cycles) outlasts the forward pass of
the short one (138): a group needed about 592 traceback cycles for each
108 + 61 + 61 against 568 for its lanes.

The mend (commit ``2537175``) has three parts:

- Each group's reference SRAM is laid out as 16 candidate rows of 16
  words, and a slot is a run of ``ceil((L + B - 1)/32)`` words at the same
  place in every row, round a ring, so a group holds four slots of up to 4
  words or three of 5. Fetch, the realigner, dispatch and traceback address
  a window by its row and the slot's first word.
- The realigner's write queues hold 32 words a group.
- The walk reads, in the cycle before it decodes a word, the word two
  addresses below it, so a diagonal step takes one cycle. An up or left
  step reads ``t - 1`` in its decode cycle as before and decodes two
  cycles later, and an edit that finds the record queue full reads its
  word again.

About 4,300 flops were added, so the top has 96 core scan chains (200
scan ports), and the SDC's scan port ranges follow.

Bench
-----

``+test=throughput`` passes (the simulator, ``make throughput``), and the
sign-off's function checks passed on the RTL (``signoff run
signoff/rce_top.toml --only lock,design,bench,coverage,mutants``: bench 17
of 17, mutants 29 of 30 with the PEEK decode of run R015, 20 of 20 in
control):

=============================================  ==============  ===============
Figure                                         Release 1.4     Commit 2537175
=============================================  ==============  ===============
62-base draws 1 to 8 (limit 80.5)              80.01 to 81.03  79.47 to 79.78
Reads cut 108 + 61 + 61 (limit 95.17)          100.88          94.72
Workload run: 108 / 75 / 62 bases              126 / 93.01 /   126 / 92.96 /
                                               80.10           79.99
Long tracebacks (``+test=long_traceback``)     163.64          126.03
=============================================  ==============  ===============

At a read latency of 4 the 62-base draws read 79.56 to 80.16 and the
mixed reads 94.60. On private draws of the same recipes, not kept, 40
draws of 62-base segments read 79.46 to 79.81, six of 230-base reads
94.64 to 94.86, and reads of 220, 240, 250, 260 and 350 bases came within
0.4 cycles of their means. A design review of the changed plan found one
case that still misses the mean: reads of 108 and 15 bases in turn, whose
short segment's forward pass waits for the long one's walk. The bench's
``+test=short_after_long``, outside the list of runs, measures it at
87.61 cycles against a mean of 79.5; the plan and the interface state the
limit.

Layout and sign-off
-------------------

``make top THREADS=8`` built the top again. The cells asked for a 134.46
um spine at 58% row use; the die goal kept it at 115.02 um, with its rows
68.6% used (61.4% in run R044), and placement raised its target density to
0.81 to fit. The tile's netlist came out as before, so its layout was not
rebuilt. Global routing left 57 gcell edges over the derated capacity
after the first routing and 116 after repair, worst 3 tracks, none short
of free tracks; detailed routing left 0 markers.

``make signoff-top THREADS=8 RECORD=1``::

    FAIL  ir           1 of 2 items passed, 2248 s
            fail drop/VSS: 1.9086 % (at most 1.9), 13.4 mV at u_input.u_port.pin_data[54]$_DFF_P_ (1.323, 146.96)

Every other check passed, with the placement and macros checks open on
their 'tool:' rows: setup and hold in every mode and corner (63 of 63),
crossings 14 of 14, equivalence, LVS, DRC of the run's draw, gatesim 24
of 24, mutants and faults. The tile's sign-off (``signoff run
signoff/rce_tile.toml -j 4 --record``) passed: SIGNOFF PASS, 27 passed.

The VSS drop along the spine was 13.36 mV at its west end, 72 um beyond
the first VSS column, and at most 11.61 mV at its east end, 61 um beyond
the last. The flow's IR estimate, with the grid built again from trial
settings and the sign-off's instance power, gave:

================================================  ========  ============
Trial                                             VSS (mV)  Worst place
================================================  ========  ============
As built (bump shift 5.5 um)                      12.28     west end
Shift 3.5 um                                      12.77     x = 40 to 60
Shift 1.5 um                                      12.25     x = 40 to 60
Shift 1.5 um, rail stacks kept from 26 um out     11.64     x = 240 to 260
Shift 1.5 um, rail stacks kept from 20 um out     11.34     west end
================================================  ========  ============

A column shift moves the line beyond which every rail stack is kept, so
the smaller shifts alone raised the drop just inside it. The grid took
the last row of the table (bump columns 4 um further west, every stack
kept from 20 um beyond a net's outermost column), and the layout was
built again (run R049).
