R031: Four more overflow trials, and DRC draws of the release 1.1 layouts
=========================================================================

Overflow trials
---------------

Release 1.1 (commit f33d334, run R026) leaves 23 gcell edges over the
global router's derated capacity (25% reserve). Each trial below ran the
top's flow in a working clone of commit 9fe7cd0 (the release's flow files,
records aside), with the release tile and ``make route-top THREADS=8
SEED=1``, pinned to four cores so that the thread count stays that of the
release. None of them was adopted, and none is committed.

Two causes were looked at:

* The M7 strap columns. R029 found most edges in gcell columns crossed by
  an M7 strap (0.544 um wide in a 0.57 um column). The release's congestion
  report by layer puts the overflow on M5 (8), M6 (8), M2 (4) and M4 (3),
  none on M7, whose use is 8.9% of its capacity. A strap carries current
  only between M8 crossings 5.2 um apart, so a narrower one costs little
  drop, and gives the column M7 tracks back.
* Hold buffers. In R026's routed top, 538 hold buffers stand in the 23 by
  32 um box east of the reference SRAM ``u_ref_arb1`` where most edges lie,
  beside 667 cells of ``u_fetch``. The top has 12,051 hold buffers in all
  (BUFx2 and BUFx4), and 6,269 of the chains that they form end at a scan
  flop's SI pin: they are the shift paths' hold repair between neighbouring
  flops. The kit's delay cells (HB1xp67 to HB4xp67), which the flow bars
  with the other weak cells, give about twice the delay of a buffer in the
  same area at FF (HB3xp67 21.5 ps for 0.087 um2, BUFx2 11.0 ps for
  0.073 um2).

=====  ================================================  =====  ======  ===========
Trial  Change from release 1.1                           GR     After   Hold cells
                                                         edges  repair  after tree
=====  ================================================  =====  ======  ===========
0      none (R026)                                       23     23      11,207
T1     M7 straps 0.288 um wide (pitch and centre lines   38     32      n/a
       kept)
T2     T1, and placement aimed at 0.9 of route capacity  22     25      n/a
       (trial A of R029)
T3     hold repair may use HB1xp67 to HB4xp67            32     30      7,001
T4     T3 and trial A                                    19     15      3,047
=====  ================================================  =====  ======  ===========

T1 raised the router's M7 capacity by 13% (1,083,693 to 1,226,069), but
its use stayed at 8.6%, and the overflow rose on M5 (19) and M6 (12): the
edges are not short of M7, and the figure moved within the spread of
placement draws that R029 found (2 to 40). T3 took the top's cells after
the tree from 105,722 to 101,516 and T4 to 97,133 (cell area 19,530.5 to
18,832.5 um2), yet the edges stayed, again around the column x = 177.8 to
178.4 um over the spine and at the spine's edges by the tiles' pins; T3's
route stage also stopped on one wiring fault. In T4 the edges lie in the
same gcell column under the M7 strap at x = 178.18 um as in R026, where
vertical edges have a derated capacity of 7.

No trial reached zero, and the release layout stands; the overflow stays
in ``signoff/pending``. The delay cells' saving in hold buffers (a third
to two thirds fewer) is worth taking at the next change of the top's
layout, which would also need a new sign-off and new DRC draws.

DRC draws
---------

On the release 1.1 layout (commit f33d334, run R026; the top's final DEF
has R026's SHA-256, 0e7b9a09...), ``signoff run signoff/rce_top.toml -j 4
--only drc --seed S --out build/signoff/drc-sS`` ran for S = 12 to 24
(seeds 15 and 23 with ``-j 3``), three or four at a time, each pinned to
its own cores. Every run passed, with 0 markers in the rules that it
judges. The windows were counted by ``flow/drc_windows.py`` over R026's
own draw, seeds 2 and 3 (run R028), seeds 4 to 11 (run R030) and these::

    R026: 168 (20.0%)    seed 2: 261 (31.1%)    seed 3: 315 (37.5%)
    seed 4: 338 (40.2%)    seed 5: 357 (42.5%)    seed 6: 371 (44.2%)
    seed 7: 380 (45.2%)    seed 8: 391 (46.5%)    seed 9: 398 (47.4%)
    seed 10: 403 (48.0%)    seed 11: 411 (48.9%)    seed 12: 415 (49.4%)
    seed 13: 419 (49.9%)    seed 14: 425 (50.6%)    seed 15: 430 (51.2%)
    seed 16: 436 (51.9%)    seed 17: 439 (52.3%)    seed 18: 446 (53.1%)
    seed 19: 451 (53.7%)    seed 20: 456 (54.3%)    seed 21: 463 (55.1%)
    seed 22: 466 (55.5%)    seed 23: 472 (56.2%)    seed 24: 476 (56.7%)
    covered: 476 of 840 windows (56.7%)

==========  ======================  ==================  ============
Draw        Markers, judged rules   Markers, stock      Run time (s)
==========  ======================  ==================  ============
seed 12     0                       298,581             3744
seed 13     0                       298,132             3782
seed 14     0                       295,738             3794
seed 15     0                       294,660             4829
seed 16     0                       294,942             3911
seed 17     0                       295,461             3680
seed 18     0                       296,005             3708
seed 19     0                       296,863             3561
seed 20     0                       296,465             3436
seed 21     0                       299,835             3250
seed 22     0                       300,059             3776
seed 23     0                       296,057             4569
seed 24     0                       294,395             3500
==========  ======================  ==================  ============

The stock markers lie in the 17 rules that stock blocks break too, which
the sign-off counts and does not judge, as in runs R021, R028 and R030.
Of the windows that touch the spine's rows (y = 80 to 194.75 um), 328 of
360 have been drawn (91%); of the other rows, over the tiles and the
channels between them, 148 of 480 (31%).
Each seed now adds 3 to 7 windows, nearly all over the tiles.

The tile's own draws
--------------------

The windows over the tiles hold the tile's own layout and the top's
straps and wires above it. The tile's layout was drawn at its own level:
``signoff run signoff/rce_tile.toml -j 2 --only drc --seed S --out
build/signoff/tile-drc-sS`` for S = 2 to 9 (seeds 4 and 6 with
``-j 1``), on R026's tile, each passing with 0 judged markers (20,388 to
21,147 stock markers in 9 or 10 rules). With R026's draw::

    R026: 36    seed 2: 48    seed 3: 52    seed 4: 52    seed 5: 52
    seed 6: 53    seed 7: 53    seed 8: 54    seed 9: 54
    covered: 54 of 56 windows (96.4%)

The two windows never drawn, x = 0 to 9.57 um and y = 0 to 20 um, lie
wholly in the tile's notch (16.74 by 20 um), where the tile has no cells;
at the top that room holds the notch stage, whose windows belong to the
top's draws. So every window that holds the tile's own layout has been
drawn at the tile's level with 0 judged markers. What the top adds over
the tiles (its M7 to M9 straps, its M7 wires and the vias onto the
tiles' M6 straps) has been drawn in 148 of the 480 windows of those
rows; the other 332 stay undrawn at the top, and this stays open.
