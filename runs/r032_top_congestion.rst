R032: Global routing overflow of the top, causes found and fixed
================================================================

Release 1.1 (commit f33d334, run R026) leaves 23 gcell edges over the
global router's derated capacity (25% reserve). This run looked for the
causes with the router on release 1.1's own databases, then tried fixes
for each cause in the top's flow, each judged at global routing. Four of
them went into commit e6d5aaa; run R033 builds and signs off that commit.

The trials ran in working clones of commit a4aeda1 (the release's flow
files, records aside) with the release tile, as ``make route-top THREADS=8
SEED=1``, three at a time, each pinned to its own four cores. Each reports
the overflowing gcell edges after the first global routing and after the
repair on the global routes, and the hold at FF once the route stage's
repair rounds on the extracted wires are done (before the ECO stage).

The sign-off command's placement and macros checks were also run again on
release 1.1's layout (``--only placement,macros``, version 1.6d): the same
findings as in R030 (8 overlaps and 8 padding findings; 78,271 bounding-box
overlaps), so both 'tool:' rows stay.

Probes on release 1.1's tree
----------------------------

The route stage's first global routing, alone, on R026's ``6_cts.odb``,
with the stage's settings (8 threads on 4 cores). The unchanged database
gives 23 edges, the release's figure, so the probes compare with it.

==========================================================  =====  ==========
Change                                                      Edges  Demand
==========================================================  =====  ==========
none                                                        23     1,433,209
no non-default rule on any clock net (585 nets)             7      1,340,049
no non-default rule behind the clock gates (415 nets)       7
M8 for signals as well (M2 to M8)                           21     1,433,119
==========================================================  =====  ==========

The tree builder gives the upper half of each tree's levels double spacing,
and so also the small trees behind the 214 clock gates: each gate's output
and its tree's root. Those nets are a few microns long, 96 of the roots
stand in the box east of the reference SRAMs where the edges lay, and they
took 6.5% of the whole die's routing demand. M8 brings almost nothing: its
straps leave it 2,560 units of the router's 5.6 million.

The edges near the south edge of the centre channel (x = 141 um) carry
scan wires: every one of the top's 92 own chains had both pins in that
channel, while the stitcher gave chain k the k-th column of flops from
west to east, so 184 wires ran along the spine's south edge from the
channel to columns between x = 2.5 and 280 um. The other recurring places
were the rows along the tiles' pin edges just east of the notches' mouths,
where the notch stage's wires and the tile's pins meet the spine's own
cells, and the corner north-east of the reference SRAMs, where the routes
between the spine's halves pass the pair and the fetch unit's candidate
table stands; global routing named that corner its tightest area in every
draw until the band below was put in.

Trials
------

NDR: no non-default rule behind the clock gates. Scan: the scan pins shared
over the three south channels, each column of flops stitched to the pins
nearest it. Delay: hold repair may use HB1xp67 to HB4xp67. Aim: placement
aims routes at 0.9 of capacity. Mouth: the notches' mouths reach 10 um east
in place of 6. Ports: blockages 4 um deep at the channels' mouths. Band:
cells held to 40% in 8 um along the reference pair's north and south edges.
Pin band: cells held to 45% in 3 um along each tile's pin edge east of its
notch's mouth. Padding: the fetch unit's registers placed with one free
site each side. Setup is the route stage's worst at SS, before the ECO
stage.

=====  ======================================  =====  =====  ===============  ======
Trial  Changes                                 GR     After  Hold at FF       Setup
                                                      repair (ps, ends)       (ps)
=====  ======================================  =====  =====  ===============  ======
0      none (R026)                             23     23     met              n/a
T5     NDR                                     10     8      +2.8             +99.5
T6     NDR, scan                               5      5      +2.9             +80.3
T7     T6, delay                               9      10     +3.0             +63.6
T8     T6, delay, aim                          5      4      +2.7             +44.2
T9     T6, aim                                 6      6      +3.0             +73.5
T10    T8, mouth                               2      2      -1.4, 74 ends    +73.2
T11    T6, mouth                               7      6      -10.3, 1,537     +37.7
T12    T10, band                               2      2      -7.5, 2,328      +76.4
T13    T10, ports                              7      8      -3.1, 154        +47.9
T14    T10, band, ports                        4      4      +3.1             +40.5
T15    T9, band                                9      9      -4.2, 1,774      +69.2
T16    T8, band                                9      9      -1.6, 860        +90.5
T17    T6, band                                8      9      +1.1             +76.4
T18    T17, pin band                           2      2      n/a (stopped)    n/a
T19    T15, pin band                           2      1      n/a (stopped)    n/a
T20    T16, pin band                           2      2      n/a (stopped)    n/a
T21    T18, band 12 um, pin band 4 um          6      4      +3.0             +92.3
T22    T19, band 12 um, pin band 4 um          2      2      -11.2, 1,871     +79.8
T23    T20, band 12 um, pin band 4 um          3      5      -11.6, 1,845     +84.0
T24    T18, delay                              4      4      +1.5             +97.2
T25    T18, padding                            4      3      +2.8             +52.9
T26    T18, padding, delay                     2      2      +2.3             +54.1
=====  ======================================  =====  =====  ===============  ======

T18 to T20 were stopped during detailed routing, once their global routing
had been read, to free cores; T18's first repair round found 58 hold ends
to repair, as T17's and T21's did before closing. T5 keeps release 1.1's
placement, so its fall from 23 to 10 is the rule's alone; T6 and T7 share
a placement, as do T8 and T7's tree, T15 and T16, and T19 and T20.

What the trials show:

* The non-default rule and the scan pins are causes: 23 to 10 on the
  release's own placement, and to 5 with the scan pins.
* The pin band took each of three placements (T17, T15, T16) from 8 or 9
  edges to 2 (T18, T19, T20), and removed the edges east of the notches'
  mouths. The wider mouths did much the same, but the hold cells of the
  notch stages' paths then found no room beside the notches (RSZ-9913),
  and hold failed after the route stage in three of five draws.
* The band along the reference pair moved the tightest area away from the
  pair's north-east corner in every draw that had it; made 12 um tall, it
  moved the tightest area to just above itself, at 110% of what detailed
  routing fills.
* Placement aimed at 0.9 of capacity left the hold repair without room in
  five of its eight draws here, and the delay cells and the padding moved
  the figure within the spread of the draws (2 to 9).
* A probe that ripped up the 31 nets through the two edges of T22 and
  routed them again incrementally left the same two edges in three passes.

Result
------

Commit e6d5aaa takes the four changes of T18, each tied to a cause above:
no non-default rule behind the clock gates (flow/top_cts.tcl), the scan
pins by channel and the stitching by pin (flow/top_floorplan.tcl,
flow/top_scan_stitch.tcl), and the two bands (flow/top_floorplan.tcl; the
placement blockages, hard and partial, are all taken out before fill). The
aim, the wider mouths, the channel mouths, the delay cells and the padding
were left out. No trial reached zero: the settings of T18 gave 2 edges on
its draw, and other draws near it gave 2 to 6. Run R033 gives the figure
of the committed flow.
