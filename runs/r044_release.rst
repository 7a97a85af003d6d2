R044: Release 1.4, the top with the segment-interval mend and wider M8 straps
============================================================================

After run R043, the top was built again from its sources with the grid of
commit ``abef1a3`` (M8 straps 2.0 um wide on a 6.0 um pitch) and the RTL
of commit ``bca3c61``, with ``make top THREADS=8`` in the build folder
under /var/cache; ``make check-bump-sources`` passed (735 points: the
bumps did not move). ``make signoff-top THREADS=8 RECORD=1`` signed it
off, and the routed checks of the ``signoff`` target followed (``make -k
check-flat-timing check-top-clock ci-tile-shift ci-top-shift
ci-xcheck-rtl ci-ir-placements THREADS=8``). The tile's sources had not
changed since run R043, whose tile sign-off stands for this release::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record   (run R043)
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    CHECK PASS flat_timing: every mode at SS and FF
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_tile
    CHECK PASS scan_shift/rce_top
    CHECK PASS xcheck_reset/rtl
    CHECK PASS ir_placements

The crossings check passed 14 of 14 on the routed top, and the IR check
2 of 2. The placement and macros checks stay open on their 'tool:' rows
(8 and 8 findings, 78,287 overlaps).

==========================  ======================  ======================  ======================
Top figure                  R040 (release 1.3)      R043 (M8 1.6 um)        R044 (release 1.4)
==========================  ======================  ======================  ======================
Interval, 108 / 75 / 62     126 / 93.01 / 89.64     126 / 93.01 / 80.10     126 / 93.01 / 80.10
Setup, func and mbist, SS   +95.0 ps                +87.7 ps                +52.9 ps
Setup, shift, SS            +4.41 ns                +4.42 ns                +4.42 ns
Hold SS / TT / FF           +11.2 / +7.4 / +2.6 ps  +7.2 / +6.6 / +2.2 ps   +10.9 / +5.8 / +2.9 ps
Flat timing setup / hold    +92.2 / +2.6 ps         not run                 +52.9 / +2.9 ps
Global routing overflow     3, then 2               0, then 1               2, then 2
Router markers              0                       0                       0
Power at peak               164.58 mW               164.67 mW               164.50 mW
IR drop VDD                 9.62 mV (1.37%)         9.50 mV (1.358%)        9.13 mV (1.30%)
IR drop VSS                 13.28 mV (1.897%)       13.73 mV (1.961%)       13.20 mV (1.886%)
Worst tile placement        1.56% (u_tile4, VSS)    not run                 1.54% (u_tile4, VSS)
Cells, synthesized          89,516                  91,885                  91,885
Cells, placed               112,785                 116,310                 115,456
Cell area                   20,471.2 um2            21,159.9 um2            21,093.0 um2
Die                         292.464 x 275.02 um     292.464 x 275.02 um     292.464 x 275.02 um
==========================  ======================  ======================  ======================

The 62-base figure of R040's column is the bench's new case on release
1.3's RTL (run R042). The VSS drop's worst point is at the spine's west
end, (1.431, 148.04) um, 0.10 mV under the 13.3 mV share. The two edges
over the router's reserve are a horizontal one at (180.1, 103.2) um and
a vertical one at (108.9, 83.2) um, each by one track; their cause was
not traced. The spine kept the die's 80,500 um2 goal at 115.02 um, with
its rows 61.4% used, where the cells asked for 121.23 um at the plan's
58%.

Clocks at SS (``make check-top-clock``): core_clk 332.8 ps mean insertion
and 34.1 ps skew over 32,899 registers, fabric_clk 258.3 and 8.8 ps, tck
210.6 and 18.5 ps. Scan: 188 chains, the longest 392 flops, all shifting
through their DEF length. The top's gatesim passed 24 of 24 runs on the
synthesized and final netlists, mutants 29 of 30 (the PEEK decode of run
R015) and 20 of 20 in control, faults 3 of 3, coverage 99.17% of lines and
97.10% of branches. The DRC of the run's own draw, 168 of 840 windows,
had 0 markers in judged rules; more draws are in run R045.

After the sign-off, on the same build: ``make images images-final``,
``make ir-maps TILE_RUN=R043 TOP_RUN=R044``, ``make ci-top-floorplan``
(pass) and ``make ci-slvt`` (pass: tile 0.10%, top 1.60%, 2,001 of
262,904 cells overall, 0.76%), and ``make handoff RUN=R044``.

``make handoff RUN=R044`` wrote the top's views again, and their
checksums into ``build/handoff/MANIFEST.csv`` (35 views); its stand-alone
SDCs, read back, gave the sign-off's slack within 0.045 ps in all 15 mode
and corner runs (``CHECK PASS handoff_timing``). The tile's 16 views are
those of run R040: their inputs have not changed. The top's LEF abstract,
written again from this layout, is byte for byte release 1.3's, so its
manifest row keeps run R040. Every view records a dirty tree: while they
were written, the README, the run records, the pictures and the report
excerpts were not yet committed; no file that a view is made from
differed from its commit.
