R029: Global routing overflow of the top, further trials
========================================================

Release 1.1 (commit f33d334, run R026) leaves 23 gcell edges over the
global router's derated capacity (25% reserve), none short of free tracks.
These trials looked for a change that takes the figure to zero. Each ran
the top's flow in a working build of the release commit (``make route-top
THREADS=8``) from the stage that its change touched, and was judged at
global routing. None of them was adopted: the release layout stands, and
the overflow stays in ``signoff/pending``.

Where the edges lie
-------------------

The congestion reports give each edge's gcell, 0.57 um square here, and
its capacity. Of R026's 23 edges, 16 lie in a gcell column that an M7
strap crosses, 6 in the column beside one and 1 elsewhere (trial G1 below:
22, 4 and 0), where columns crossed by a strap are 43% of all. The strap
covers most of its column's M7, and the rail stacks' pads take M3 to M6
tracks beside it: vertical edges there have a derated capacity of 7 to 8,
where a column without a strap has room for about 27 (M3, M5 and M7 give
15.8, 11.9 and 8.9 tracks a gcell by their pitches, less the reserve).

The edges gather where the placement is densest: east of the reference
SRAM ``u_ref_arb1`` (x = 162 to 183 um), above and below its ends, among
the candidate table of ``u_fetch`` and the leaves of its gated clocks (in
trial A's placement, 93 clock buffers and 390 ``u_fetch`` cells in one 18
by 16 um box at 72% of its area), and over the reference SRAMs' pin edges,
where only M6 crosses the SRAM. Which of these spots overflows changes
with every draw of the placement.

Router probes
-------------

On R026's tree-built database (``6_cts.odb``), with the global router
alone and without the flow's move of edge pins off the straps (4 threads,
so that the figures compare only among themselves):

* ``-congestion_iterations`` 100 and 200: 33 edges each. The router ends
  its extra rounds after the tenth, once no edge is short of tracks,
  whatever limit it is given.
* Signal layers M2 to M8: 29 edges; M2 to M9: 27; M2 to M7: 32. Between
  the M8 straps the router finds 2,560 tracks of derated capacity in all,
  and M9 adds vertical capacity where few edges overflow.
* An incremental pass with no edits after the first routing (trial A's
  placement, 8 threads): 22 edges before and after.

Trials
------

Trials E, F and G2 ran with the seed 2 (``SEED=2``), which the tile's
stages take too, so their tile was rebuilt with that seed; the others use
the release tile.

=====  ==============================================  ====  =====  ======
Trial  Change from release 1.1                         Seed  GR     After
                                                             edges  repair
=====  ==============================================  ====  =====  ======
0      none (R026)                                     1     23     23
A      placement aims routes at 0.9 of capacity        1     15     11
       (``-routability_target_rc_metric 0.9``)
B      the same at 0.8                                 1     40     29
C      M7 straps on the router's 0.57 um gcells        1     29     21
       (pitch 5.13 um, VDD to VSS 2.28 um)
D      A and C                                         1     37     29
E      none                                            2     7      6
F      A                                               2     3      5
G1     A, and the SRAMs' M6 straps at half density     1     26     28
G2     G1                                              2     2      3
=====  ==============================================  ====  =====  ======

Trial A lowered the figure on both draws (23 to 15, 7 to 3), but the draws
of one setting differ by more than any setting moves them (23 and 7 for
the release settings, 26 and 2 for G), and no trial reached zero. Trial B
spread the placement further and was worse; trials C and G widened the
capacity at the straps and over the SRAMs, and moved the figure inside that
spread. Choosing a seed for its figure would pick a draw, not fix a cause,
and was not done.

Result
------

No layout change was adopted. The overflow of the release layout, 23
edges over the reserve, none over the free tracks and each by one track,
stays open in ``signoff/pending``; detailed routing of that layout leaves
no marker (R026). Not tried, because each needs more than this run's
room: a power grid with intermediate straps on M5 and M6 in the spine, so
that the rails' stacks no longer cross M3 to M6 under every M7 strap, and
a wider spine, which the die area goal of 80,500 um2 does not leave room
for (the die is at 80,354 um2).
