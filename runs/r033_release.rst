R033: Release 1.2, make signoff on commit e6d5aaa
=================================================

``make -j2 signoff THREADS=8 RECORD=1`` in a fresh clone of commit e6d5aaa
(the flow changes of run R032), with its build folder under /var/cache.
The clone's build folder started with release 1.1's tile build (run R026),
whose content stamps match the commit, so make did not rebuild the tile;
the tile's final DEF has R019's and R026's SHA-256 (f157fe51...). The
top was rebuilt from its sources: its synthesized netlist is the same
file as R026's, and its final DEF is new (713678d2...).

The first make stopped in the top's sign-off when the disk filled (the
working clones of R032's trials; they were deleted). The tile's sign-off
had passed before that. The top's GDS and the top's timing views, which
were written as the disk filled, were deleted and made again by a second
``make signoff-top THREADS=8 RECORD=1``, whose GDS has the size of the
first (197,969,156 bytes). The project's routed checks then ran as the
``signoff`` target runs them::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    CHECK PASS flat_timing: every mode at SS and FF
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_tile
    CHECK PASS scan_shift/rce_top
    CHECK PASS xcheck_reset/rtl
    CHECK PASS ir_placements

Lock was compared and passed at both levels. The placement and macros
checks stay open on their 'tool:' rows: overlap 8 and padding 8, and
78,243 bounding-box overlaps of the notch cells (78,271 in R026).

Top figures
-----------

=========================  =====================  =====================
Figure                     R026 (release 1.1)     R033 (release 1.2)
=========================  =====================  =====================
Setup, func and mbist, SS  +110.5 ps              +98.3 ps
Setup, shift, SS           +4.42 ns               +4.43 ns
Hold SS / TT / FF          +9.2 / +7.8 / +2.5 ps  +11.7 / +7.4 / +2.5 ps
Flat timing setup / hold   +106.8 / +2.5 ps       +98.0 / +2.5 ps
Global routing overflow    23                     2
Router markers             0                      0
Power at peak              164.07 mW              164.34 mW
IR drop VDD                8.86 mV (1.27%)        9.44 mV (1.35%)
IR drop VSS                13.22 mV (1.89%)       12.80 mV (1.83%)
Worst tile placement       1.56% (u_tile4, VSS)   1.55% (u_tile4, VSS)
Placed cells               107,877                105,532
Cell area                  19,750.4 um2           19,527.2 um2
=========================  =====================  =====================

Global routing left 2 gcell edges over the derated capacity, both after
the first routing and after the repair on the global routes, each by at
most one track and none short of free tracks: a horizontal M6 edge at
(23.94, 83.22) um, 6 um east of tile 4's notch mouth and just north of the
band along the tile's pin edge, and a vertical M5 edge at (218.88, 190.95)
um under the VSS strap where the AXI4 master's wires enter the spine. The
route stage's repair closed hold in two rounds (58 ends in the first).

Clocks at SS (``make check-top-clock``): core_clk 330.1 ps mean insertion
and 31.0 ps skew over 30,574 registers, fabric_clk 237.1 and 15.6 ps, tck
141.2 and 6.2 ps. Scan: 188 chains, the longest 364 flops, all shifting
through their DEF length; the top's own chains take their pins from all
three south channels. IR at the eight tile placements at 1.25 times peak
power: worst u_tile4 VSS at 1.55% of the 3% limit; the bounds from the
top's worst drop anywhere are 1.90% on VDD and 2.50% on VSS. The top's
VSS drop has 0.50 mV of margin, against 0.08 mV in R026; its worst point
is at the spine's west end, (1.49, 127.52) um. The VDD drop rose by
0.58 mV, at a clock buffer of the spine's south-east, (228.96, 89.45) um.

The top's ``gatesim`` passed 24 of 24 runs on the final netlist (the
memory BIST and its planted faults included), ``mutants`` 29 of 30 and 20
of 20 in control (the survivor is the PEEK decode of run R015), and
``faults`` 3 of 3.

After the make, on the same build: ``make images``, ``make images-final``
and ``make ir-maps TILE_RUN=R033 TOP_RUN=R033`` wrote the pictures and the
IR maps in ``doc/images/``, ``make ci-top-floorplan`` passed (the top's
outline check, which stands in for the 'tool:' rows), and ``make ci-slvt``
passed: 19 of 18,431 tile
cells are SLVT (0.10%), 1,240 of the top's 105,532 (1.17%; 2.15% in
R026), 1,392 of 252,980 overall (0.55%).

DRC draws
---------

On the same layout, ``signoff run signoff/rce_top.toml -j 3 --only drc
--seed S --out build/signoff/drc-sS`` for S = 2 and 4, and ``-j 4`` for
S = 3 and 5, each pinned to its own cores beside the sign-off. Every run
passed, with 0 markers in the rules that it judges (294,891 to 296,998
stock markers in 16 rules, which the sign-off counts and does not judge).
Counted by ``flow/drc_windows.py``::

    R033: 168 (20.0%)    seed 2: 263 (31.3%)    seed 3: 311 (37.0%)
    seed 4: 338 (40.2%)    seed 5: 358 (42.6%)
    covered: 358 of 840 windows (42.6%)

The other 482 windows of release 1.2's top are not drawn yet; this stays
open.
