R035: The last two overflowing gcell edges, traced to the rail stacks
====================================================================

Release 1.2 (commit e6d5aaa, run R033) leaves 2 gcell edges over the
global router's derated capacity (25% reserve). This run probed their
cause on release 1.2's own clock-tree database (``6_cts.odb`` of R033),
running the route stage's first global routing alone, with the stage's
settings, four threads on four pinned cores. The unchanged database gives
the release's two edges, so each probe compares with it.

The two edges
-------------

The router's report gives each edge's gcell (0.57 um square):

====================  ==========  ========  =====  =====
Gcell (um)            Direction   Capacity  Usage  Nets
====================  ==========  ========  =====  =====
(23.94, 83.22)        horizontal  12        13     13
(218.88, 190.95)      vertical    7         7      5
====================  ==========  ========  =====  =====

The supply shapes around them, read from the database:

* The first lies on the VSS M7 strap at x = 24.31 to 24.85 um, at the
  spine's west end. That end is over 30 um beyond the last VSS bump
  column, so every VSS rail keeps its stack to the strap there: a stack
  every 0.54 um, each with pads on M3 (0.26 to 0.27 um wide), M4, M5 (0.26
  um) and M6 (0.29 um).
* The second lies under the VSS M7 strap at x = 218.87 to 219.41 um,
  where the AXI4 master's wires come down from the channel between the
  north row's tiles 2 and 3; a stack stands at y = 191.75 um, one row
  north of the gcell. Five nets cross it.

A vertical gcell edge of this size has about 15 M3, 11 M5 and 8 M7
tracks. The strap takes the M7 tracks, and a stack's pads on M3 and M5,
four cuts wide, take about seven and five of the others, which leaves the
capacity of 7.

Probes
------

==================================================  =====  ================
Probe                                               Edges  Where
==================================================  =====  ================
none (the route stage's first global routing)       2      the two above
cells moved out of both gcells and the gcells       2      the two above
round them, one deep (a placement blockage,
detailed placement, incremental routing; three
rounds)
the same, two gcells deep                           2      the two above
``-congestion_iterations 100 -early_end 0``         2      the two above
``-critical_nets_percentage 0``                     4      (218.88, 190.95)
                                                           and three east
                                                           of the reference
                                                           SRAMs
grid built again, unchanged                         2      the two above
grid again, stacks every second strap at the ends   2      (218.88, 190.95),
(rail_stack_period_far 2)                                  (177.27, 190.95)
grid again, stacks three cuts wide                  3      east of the
                                                           reference SRAMs
grid again, stacks two cuts wide                    0
==================================================  =====  ================

Moving the cells out of the two gcells left both edges as they were: the
wires through them pass by, and the gcells are not short of room for
cells. More rounds of the router, or routing without timing weights, did
not help either. The supply shapes did: with the rail stacks two cuts
wide, the same placement routes with no edge over the reserve.

Drop
----

The flow's own IR estimate (``flow/top_ir.tcl`` with ``IR_REGRID=1``, on
the same database, 120.5 mW spread at 1.5 W/mm2 over the die, the SRAMs
at their assumed power) for each grid:

==================  ======  ======
Rail stacks         VDD     VSS
==================  ======  ======
four cuts (R033)    3.53    6.28
three cuts          3.65    6.33
two cuts            3.85    6.41
==================  ======  ======

In mV. The estimate is not the sign-off's (which found 9.44 and 12.80 mV
at 164.3 mW in R033), but it prices the change: 0.32 mV on VDD and 0.13
mV on VSS, against the 0.50 mV that VSS had left in R033. The sign-off of
the new grid (run R036) judges the drop.

After run R036
--------------

Run R036 built the two-cut grid and found global routing clean, but its
sign-off's VSS drop over the share at the die's east end (1.94%). The
same probe of the first global routing, with the grid built again by the
flow's grid script on each of two placements (R033's, made with the
four-cut grid, and R036's, made with the two-cut one):

=================================================  =========  =========
Grid                                               R033's     R036's
=================================================  =========  =========
two cuts everywhere                                0          0
four cuts beyond the bump columns at both ends     0          6
four cuts at the east end only                     1          1
four cuts at the east end, a stack in four straps  0          0
=================================================  =========  =========

The edges that remain with the wider stacks lie between the bump columns
(x = 172 to 201 um, east of the reference SRAMs, and x = 177 um on the
spine's north edge), not near the stacks that were widened: the router's
draws move by a few edges when the grid changes anywhere. A stack in four
straps raised the flow's VDD estimate from 3.89 to 4.95 mV (27%) on R036's
placement, where the sign-off had read 10.17 mV; it was not taken.

Result
------

Commit eb163c3 set ``rail_stack_columns`` to 2 in ``flow/top_settings.tcl``
(run R036). Commit 21cf319 keeps four cuts at the east end
(``rail_stack_columns_far``, ``rail_stack_wide_ends``), and narrows the
other stacks in ``flow/top_grid.tcl`` once the grid is built. The probes'
scripts were scratch scripts over the route stage's and the IR estimate's
own; they are not part of the project.
