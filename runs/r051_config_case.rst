R051: Both levels built again and signed off with the index_log2 25 reads
=========================================================================

The bench case ``config_change`` had one packet with index_log2 over 24
(31), and the buckets of its two reads there lay below word 65536 at an
index base of 0, so bits 16 to 23 of their hashes were 0. A configuration
slot that stored 23 for a value over 24 (``rce_input_config``, the clamp's
``5'd24`` made ``5'd23``) passed every run. Commit ``cbfcc13`` added a
packet with index_log2 25 and index base 0xF8000000 (2^32 - 2^27), and two
reads of 25 bases, each with one selection whose hash has bits 23 and 24
set and bits 16 to 22 clear. Their buckets wrap round 2^32 to free words
below 65536. With bit 23 dropped, or bit 24 kept, the bucket read would
lie past the memory image, which the bench's read slave counts as a miss.
Commit ``e6ce1b0`` moved the packet and its reads to the end of the case,
so that the reads before them keep their draws (see the sign-off of the
top below). No RTL, constraint or layout input changed.

The fault, by hand with the simulator, on a copy of the RTL with the one
line changed, in the build folder, ``+test=config +seed=3
+period_ns=0.909`` on commit ``e6ce1b0``::

    MISS at 5031.168 ns, axi slave: burst at f809f5b0 is outside the memory image
    MISS at 5049.918 ns, axi slave: burst at f8077c60 is outside the memory image
    BENCH FAIL: test config, 2 misses

The same run on the RTL as it stands ends ``BENCH PASS``.

The build folder was empty, so both levels were built from their sources:
``make top THREADS=8`` built the tile through routing and the top
through its final stage, then stopped at the top's GDS merge ("top GDS:
ERROR rce_tile has no layout"), because ``make top`` does not build the
tile's GDS; ``make tile THREADS=8`` and ``make top THREADS=8`` then
finished both. Every stage ran with 8 threads on 10 pinned cores.
``signoff run signoff/rce_tile.toml -j 4 --record`` (commit ``cbfcc13``;
nothing that the tile's sign-off reads changed in ``e6ce1b0``)::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its 12 figures, written to ``runs/signoff.csv``, are those of run R048 to
the digit, so the file did not change.

``make signoff-top THREADS=8 RECORD=1`` on commit ``cbfcc13`` gave SIGNOFF
OPEN on the two 'tool:' rows, with the top's coverage at 98.98% of lines
and 96.96% of branches: the draws after the new reads had moved, and one
branch (``rce_traceback_load`` line 222, a borrow without a carry on an
adjusted position) was no longer reached. ``signoff run ... --only
coverage`` on commit ``e6ce1b0`` gave 99.08% and 97.06%, with that branch
reached, and the whole sign-off of the top ran again on ``e6ce1b0``::

    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record

==========================  ======================  ======================
Top figure                  R049 (release 1.5)      R051
==========================  ======================  ======================
Interval, 108 / 75 / 62     126 / 92.96 / 79.99     126 / 92.96 / 79.99
Setup, func and mbist, SS   +67.6 ps                +67.6 ps
Setup, shift, SS            +4.42 ns                +4.42 ns
Hold SS / TT / FF           +10.9 / +7.2 / +2.3 ps  +10.9 / +7.2 / +2.3 ps
Flat timing setup / hold    +67.5 / +2.0 ps         +67.5 / +2.0 ps
Global routing overflow     70, then 120            70, then 120
Router markers              0                       0
Power at peak               165.48 mW               165.48 mW
IR drop VDD                 8.70 mV (1.24%)         8.70 mV (1.24%)
IR drop VSS                 12.70 mV (1.814%)       12.70 mV (1.814%)
Worst tile placement        1.45% (u_tile7, VSS)    1.45% (u_tile7, VSS)
Cells, synthesized          102,772                 102,772
Cells, placed               130,827                 130,827
gatesim                     24 of 24                24 of 24
Mutants, all / control      29 of 30 / 20 of 20     29 of 30 / 20 of 20
Faults                      3 of 3                  3 of 3
Coverage, lines / branches  99.08% / 97.07%         99.08% / 97.06%
Placement / macros 'tool:'  8 and 8 / 78,242        8 and 8 / 78,242
==========================  ======================  ======================

The 16 figures that the top's run wrote to ``runs/signoff.csv`` are those
of run R049, so the file did not change. R049's record gave the macros
check's overlaps as 78,256; its committed report excerpt reads 78,242, and
the record now says so. R049's branch coverage was written as 97.07%; its
exact figure was not kept, and this run's is 97.0650%. The DRC of the run's
own draw had 0 markers in judged rules (335,782 stock markers).

The routed checks of the ``signoff`` target, on the same build (``make -k
check-flat-timing check-top-clock ci-tile-shift ci-top-shift
ci-xcheck-rtl ci-ir-placements THREADS=8``, after the sign-off of
``cbfcc13`` and with its IR maps), all passed with the figures of run
R049: flat timing +67.5 ps setup and +2.0 ps hold (FF), core_clk 339.9 ps
mean insertion and 40.7 ps skew at SS, scan 200 chains, the longest 388
flops, all shifting through their DEF length, and tile placements worst
1.45%::

    CHECK PASS flat_timing: every mode at SS and FF
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_tile
    CHECK PASS scan_shift/rce_top
    CHECK PASS xcheck_reset/rtl
    CHECK PASS ir_placements

Not run: the hand-off views (their inputs did not change, and
``build/handoff`` was not rebuilt), the pictures and IR maps (the layout
and its drop are R049's), DRC at other seeds, and ``make throughput``.

CI from a fresh clone (``.ci/run`` with an empty ``HOME``) passed 14 of 14
steps on commit ``cbfcc13`` in 19 minutes and on commit ``e6ce1b0`` in 20
minutes, each on five cores.
