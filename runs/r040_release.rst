R040: Release 1.3, make signoff with the top's three RTL mends
=============================================================

``make signoff THREADS=8 RECORD=1`` in the working tree, with its build
folder under /var/cache. The tile was built again from its sources (its
final DEF has the SHA-256 of releases 1.0 to 1.2, f157fe51...) and passed
its sign-off at commit 53a1a73. The top was built from its sources with the
RTL of commit 11d60f5 and the flow comments of commit ab6f4c6. Its
floorplan grew the spine by one row to 115.02 um for the realigner's write
queues (about 975 flops), so the grid's bump rows moved 0.135 um north and
``check-bump-sources`` stopped the make before the top's sign-off. ``make
bump-sources`` wrote the sign-off's power sources again (commit 134ed08),
and ``make signoff-top THREADS=8 RECORD=1`` followed by the routed checks
of the ``signoff`` target finished the run on the same layout::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    CHECK PASS flat_timing: every mode at SS and FF
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_tile
    CHECK PASS scan_shift/rce_top
    CHECK PASS xcheck_reset/rtl
    CHECK PASS ir_placements

The crossings check passed 14 of 14 on the routed top, with no entry that
waives the reset pins' paths. The placement and macros checks stay open
on their 'tool:' rows (8 and 8 findings, 78,248 overlaps).

=========================  =====================  =====================
Top figure                 R033 (release 1.2)     R040 (release 1.3)
=========================  =====================  =====================
Interval, 108 / 75 bases   126 / 118.83 cycles    126 / 93.01 cycles
Setup, func and mbist, SS  +98.3 ps               +95.0 ps
Setup, shift, SS           +4.43 ns               +4.41 ns
Hold SS / TT / FF          +11.7 / +7.4 / +2.5 ps +11.2 / +7.4 / +2.6 ps
Flat timing setup / hold   +98.0 / +2.5 ps        +92.2 / +2.6 ps
Global routing overflow    2                      2
Router markers             0                      0
Power at peak              164.34 mW              164.58 mW
IR drop VDD                9.44 mV (1.35%)        9.62 mV (1.37%)
IR drop VSS                12.80 mV (1.83%)       13.28 mV (1.897%)
Worst tile placement       1.55% (u_tile4, VSS)   1.56% (u_tile4, VSS)
Cells, synthesized         87,730                 89,516
Cells, placed              105,532                112,785
Cell area                  19,527.2 um2           20,471.2 um2
Die                        292.464 x 274.75 um    292.464 x 275.02 um
=========================  =====================  =====================

The 75-base figure of R033's column is the bench's new case on release
1.2's RTL (run R039). Global routing left 3 edges after the first route
and 2 after the repair, both horizontal, by one track each, at (139.9,
171.9) and (154.8, 172.4) um in the spine's north half; their cause was
not traced. The VSS drop is 13.28 mV against the 13.3 mV share, at the
spine's west end (1.32, 122.66) um among the minimizer's registers: 0.02
mV of margin.

Clocks at SS (``make check-top-clock``): core_clk 356.9 ps mean insertion
and 39.6 ps skew over 31,549 registers, fabric_clk 237.9 and 23.9 ps, tck
177.6 and 10.2 ps. Scan: 188 chains, the longest 376 flops, all shifting
through their DEF length. The top's gatesim passed 24 of 24 runs on the
final netlist, mutants 29 of 30 (the PEEK decode of run R015) and 20 of
20 in control, faults 3 of 3, coverage 99.16% of lines and 97.15% of
branches.

After the make, on the same build: ``make images``, ``make
images-final``, ``make ir-maps TILE_RUN=R040 TOP_RUN=R040``, ``make
ci-top-floorplan`` (pass) and ``make ci-slvt`` (pass: tile 0.10%, top
1.98%, 2,388 of 260,233 cells overall, 0.92%), and ``make handoff
RUN=R040``. The hand-off wrote 35 views with their checksums in
``build/handoff/MANIFEST.csv``, and its stand-alone SDCs, read back, gave
the sign-off's slack within 0.039 ps in all 15 mode and corner runs
(``CHECK PASS handoff_timing``). Most views record a dirty tree: while
they were written, the README, the run records, the pictures and the
report excerpts were not yet committed; no file that a view is made from
differed from its commit.
