R049: Release 1.5, the interval mend with the bump columns moved west
====================================================================

After run R048, the top was built again from its sources with the RTL of
commit ``2537175`` and the grid settings of commit ``53348cf`` (bump
columns 1.5 um east of the centre, rail stacks kept from 20 um beyond a
net's outermost column): ``make pdn-top THREADS=8``, ``make bump-sources``
(the sign-off's 735 power sources, commit ``881e7d7``), ``make top
THREADS=8`` and ``make signoff-top THREADS=8 RECORD=1``, with the routed
checks of the ``signoff`` target after it (``make -k check-flat-timing
check-top-clock ci-tile-shift ci-top-shift ci-xcheck-rtl ci-ir-placements
THREADS=8``). The tile's layout is release 1.0's; its sign-off ran again
in run R048 because the package that it shares with the top changed::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record   (run R048)
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    CHECK PASS flat_timing: every mode at SS and FF
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_tile
    CHECK PASS scan_shift/rce_top
    CHECK PASS xcheck_reset/rtl
    CHECK PASS ir_placements

The placement and macros checks stay open on their 'tool:' rows (8 and 8
findings, 78,242 overlaps). The IR check passed 2 of 2::

    ir drop/VDD 1.2431 % (at most 1.9), 8.7 mV at clkbuf_leaf_432_core_clk (221.292, 84.05)
    ir drop/VSS 1.8144 % (at most 1.9), 12.7 mV at clkbuf_leaf_365_core_clk (287.766, 130.76)

The VSS drop's worst point moved from the spine's west end (13.36 mV in
R048) to its east end, 0.60 mV under the 13.3 mV share.

==========================  ======================  ======================  ======================
Top figure                  R044 (release 1.4)      R048 (grid of 1.4)      R049 (release 1.5)
==========================  ======================  ======================  ======================
Interval, 108 / 75 / 62     126 / 93.01 / 80.10     126 / 92.96 / 79.99     126 / 92.96 / 79.99
Setup, func and mbist, SS   +52.9 ps                +80.4 ps                +67.6 ps
Setup, shift, SS            +4.42 ns                +4.42 ns                +4.42 ns
Hold SS / TT / FF           +10.9 / +5.8 / +2.9 ps  +6.6 / +4.4 / +2.6 ps   +10.9 / +7.2 / +2.3 ps
Flat timing setup / hold    +52.9 / +2.9 ps         not run                 +67.5 / +2.0 ps
Global routing overflow     2, then 2               57, then 116            70, then 120
Router markers              0                       0                       0
Power at peak               164.50 mW               165.13 mW               165.48 mW
IR drop VDD                 9.13 mV (1.30%)         9.10 mV (1.30%)         8.70 mV (1.24%)
IR drop VSS                 13.20 mV (1.886%)       13.36 mV (1.909%)       12.70 mV (1.814%)
Worst tile placement        1.54% (u_tile4, VSS)    not run                 1.45% (u_tile7, VSS)
Cells, synthesized          91,885                  102,772                 102,772
Cells, placed               115,456                 127,698                 130,827
Cell area                   21,093.0 um2            23,508.4 um2            23,833.4 um2
Spine row use               61.4%                   68.6%                   68.6%
==========================  ======================  ======================  ======================

The interval figures are the sign-off's bench, and ``+test=throughput``
reads as in run R048. The die stays 292.464 x 275.02 um (80,433 um2).
Global routing's overflow lies in three groups, each edge over by one to
three tracks and none short of free tracks: along tile 1's pin edge, west
of the north reference SRAM, and between the south traceback pair and the
pin edges of tiles 5 and 6, among the gated clocks of the fetch unit's
banks and queues. Detailed routing left 0 markers. The rise from R044's 2
edges follows the spine's row use, 68.6% against 61.4%, which the die goal
leaves no room to lower; it stays in ``signoff/pending``.

Clocks at SS (``make check-top-clock``): core_clk 339.9 ps mean insertion
and 40.7 ps skew over 37,179 registers, fabric_clk 263.5 and 16.4 ps,
tck 260.5 and 1.7 ps. Scan: 200 chains, the longest 388 flops (top), all
shifting through their DEF length. The top's gatesim passed 24 of 24 runs
on the synthesized and final netlists, mutants 29 of 30 (the PEEK decode
of run R015) and 20 of 20 in control, faults 3 of 3, coverage 99.08% of
lines and 97.07% of branches. The DRC of the run's own draw, 168 of 840
windows, had 0 markers in judged rules. No other DRC seed was drawn on
this layout.

After the sign-off, on the same build: ``make images images-final``,
``make ir-maps TILE_RUN=R048 TOP_RUN=R049``, ``make ci-top-floorplan``
(pass) and ``make ci-slvt`` (pass: tile 0.10%, top 1.35%, 1,912 of
278,275 cells overall, 0.69%), and ``make handoff RUN=R049``.

``make handoff RUN=R049`` wrote the top's views again, and their
checksums into ``build/handoff/MANIFEST.csv`` (35 views); its stand-alone
SDCs, read back, gave the sign-off's slack within 0.039 ps in all 15 mode
and corner runs (``CHECK PASS handoff_timing``). The tile's 16 views are
those of run R040, whose inputs have not changed. Every view records a
dirty tree: while they were written, the README, the run records, the
pictures and the report excerpts were not yet committed; no file that a
view is made from differed from its commit.

CI from a fresh clone (``.ci/run`` with an empty ``HOME``) passed 14 of 14
steps on commit ``881e7d7`` in 17 minutes on five cores.
