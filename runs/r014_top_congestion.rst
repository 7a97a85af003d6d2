R014: global routing overflow of the top
========================================

On the new outline (tiles 66.96 um wide, die 292.464 um wide) the top's
global routes left 339 gcell edges over the router's derated capacity, all
with free tracks, against 308 in R010. The map put them where the
candidate table of the fetch unit meets the notch and pins of the tile in
the third column, east of the reference SRAMs. The router stops its
rounds as soon as no edge is short of tracks (iteration 19 of 50 here), and
a limit of 100 rounds left the same 339 edges, so more effort could not
cure it.

Cause
-----

The congestion report gives the overflowing edges as columns one gcell
(0.57 um) wide, and every column lies under an M7 strap. Each rail met each
strap of its net in a stack of vias from M2 to M7, whose pads on M4 and M6
block the horizontal tracks next to the rail. At a strap column the
horizontal capacity of a gcell fell from about 25 tracks to 13 to 20, and
a horizontal route crosses such a column every 2.56 um. The table is
the densest logic of the spine, so the columns overflowed there first.

Trials
------

Each trial ran from the floorplan or placement to global routing on the
same netlist, unless a seed is named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflowing edges
   * - New outline, as R010 (E0)
     - 339
   * - Table cells padded by one site (P); seeds 2 and 3
     - 53; 395, 412
   * - Padded by two sites (P2)
     - 282
   * - M7 straps every 7.68 um (D); with P (PD)
     - 288; 37
   * - P and PD with the placer aiming at 0.9 of the routes' capacity
     - 354, 284
   * - Density capped at 50% between the reference SRAMs and the south tiles
     - 6,064 (cells heaped at the cap's edges); seeds 2 and 3: 1,943, 1,122
   * - 100 rounds of the router (G)
     - 339
   * - One rail stack in 2 kept (C); seed 2; with P
     - 85; 41; 89
   * - One in 2, on the netlist of this commit
     - 359
   * - One in 3 (T3)
     - 69
   * - One in 3 with P (T3P)
     - 291
   * - One in 4 (T4)
     - no layout: the grid check found rails in the notches left without
       a stack

Padding and the placer's settings moved the figure by less than the draw
of a seed did. Thinning the stacks was the only change that lowered it in
every draw.

Fix
---

The power grid stage keeps one rail stack in three (``rail_stack_period``),
on diagonals of straps and rails, so that every rail is still fed every
15.36 um. At the top's power density a rail then drops about 0.9 mV between
its feeds, under a tenth of the top's 13.3 mV share. The final top (run
R017) has the 69 edges of T3, none short of free tracks, and detailed
routing leaves no marker. The overflow stays listed in ``signoff/pending``,
since three well-founded attempts and several more have missed zero.

Not tried: a power grid that feeds the spine's rails through M3 and M6
straps, as the tile does, which would keep the stacks off M4 and M6 but
needs those straps cut out of the tiles.
