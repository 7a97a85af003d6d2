R043: First layout with the segment-interval mend: VSS drop over its share
=========================================================================

With the RTL of commit ``bca3c61`` (run R042), ``make top THREADS=8``
built the top again from its sources, and ``make signoff-top THREADS=8
RECORD=1`` signed it off at commit ``19835b5``; ``signoff run
signoff/rce_tile.toml -j 4 --record`` signed off the tile, whose sources
had not changed, at the same commit. The function checks had passed
before the layout (``signoff run signoff/rce_top.toml --only
lock,design,bench,mutants``: bench 17 of 17, mutants 29 of 30 and 20 of
20)::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: ir; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    FAIL  ir           1 of 2 items passed, 1948 s
            fail drop/VSS: 1.9611 % (at most 1.9), 13.7 mV at _142621_ (1.134, 132.38)

The floorplan kept the 115.02 um spine (its rows 61.4% used, the plan's
58% would have asked for 121.23 um, over the die's goal), so the die and
the bumps were those of release 1.3. The top had 91,885 cells after
synthesis and 116,310 placed; setup +87.7 ps, hold +2.2 ps at FF; power
164.67 mW; VDD drop 1.358%. Global routing left 0 overflowing gcell edges
after the first route and 1 after the repair, at (139.1, 172.1) um.

The VSS drop rose from release 1.3's 13.28 mV to 13.73 mV, at the
spine's west end, 72 um from the nearest VSS column; the east end, 61 um
beyond the last VSS column, read about 12.9 mV. The spine's west 72 um
drew 9.7 mW of the sign-off's instance power: 4.0 mW in 304 clock
buffers, 3.1 mW in the pending SRAM, the rest in logic. The realigner's
new flops stand at the east end (x = 170 to 276 um), so the west end rose
with the denser spine rather than with them.

The flow's IR estimate (``flow/top_ir.tcl`` on the routed database, with
the grid built again from trial settings and the sign-off's instance
power) gave 12.77 mV on VSS for this grid, and:

================================================  ========
Trial                                             VSS (mV)
================================================  ========
As built (M8 1.6 um on 5.2 um)                    12.77
Bump columns 1 um further west (shift 4.5 um)     12.51
M8 1.9 um on 5.8 um                               12.30
M8 2.0 um on 6.0 um, offset 1 um                  12.23
M8 2.0 um on 6.0 um                               12.20
================================================  ========

Moving the columns west would trade the west end's drop for the east
end's, which was within 0.4 mV of the share too. M8 carries no signals,
and 2 um is the deck's widest M8, so the grid took M8 straps of 2.0 um on
a 6.0 um pitch (commit ``abef1a3``), and the layout was built again (run
R044).
