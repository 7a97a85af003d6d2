R024: Global routing overflow of the top, from 286 to 23 edges
===============================================================

The top of release 1.0 (run R019) left 286 gcell edges over the global
router's derated capacity, none short of free tracks. Each trial below ran
the top's flow in a working build (``make route-top THREADS=8``, then
``make top`` for the chosen one) from the stage that its change touched,
and was judged at global routing. The tile, the synthesized netlist and the
router's 25% reserve stayed as in R019.

Cause
-----

The congestion report of the R019 top (``reports/7_route_congestion.rpt``)
puts nearly every edge at x = 165 to 178 um, y = 176 to 195 um: the top
rows of the spine just below tile 2, east of its notch. The nets through
those edges were the read data path of the AXI4 master (128 pin registers
of ``u_bridge.u_r_in`` with their buffers, 75 nets), the notch stage of
tile 2 and the tile's result pins (66 and 42), the candidate table (88) and
the result registers of ``u_select0`` (35). The AXI4 pins stood over the
centre channel, between tiles 1 and 2, while the R FIFO that they feed was
placed at x = 222 to 283 um. The read data therefore ran east along the
spine's north edge, through the corner where every wire from the notch
stage to tile 2's pins leaves the notch.

The second part was the rails' via stacks. Each is as wide as the M7 strap
(seven cuts, 0.544 um), so its pads on M3 and M5 cross ten to fourteen
vertical tracks, and its pads on M4 and M6 block a horizontal track beside
each strap. Taking every stack out of a 40 by 34 um box over the hot spot
(trial 1, a probe only, since the rails there would then be unfed) took the
figure from 286 to 77.

Trials
------

The IR column is the flow's own estimate (``flow/top_ir.tcl`` with
``IR_REGRID=1``, uniform 1.5 W/mm2, typical corner) of each grid on the
R019 placement, so that only the grid differs. It reads lower than the
sign-off, which uses the bench's peak activity, and serves to compare.

=====  =============================================  =====  ======  ========  ==============
Trial  Change from R019                               GR     After   Markers   IR VDD / VSS
                                                      edges  repair            (mV, estimate)
=====  =============================================  =====  ======  ========  ==============
0      none (R019 rebuilt)                            286    287     0         3.63 / 6.07
1      no stacks in the hot box (probe)               77     99      0         not run
2      AXI4 pins over the channel between tiles 2, 3  45     46      0         as 0
3      2, stacks one in six along the pin edges       38     35      0         6.38 / 6.73
4      2, stacks aligned to the tracks                68     72      not read  not run
5      4, stack cuts split on M3 and M5               33     30      135,234   4.28 / 6.18
6      5, notch mouths kept clear                     24     23      not read  as 5
7      2, notch mouths kept clear                     62     55      not read  as 0
8      7, stacks at most four cuts wide               23     23      0         3.75 / 6.13
9      2, stacks at most three cuts wide              46     43      0         3.86 / 6.17
=====  =============================================  =====  ======  ========  ==============

Trial 2 removed the read data from the hot spot, as its map shows, and
left edges scattered around the centre column, under the M7 straps beside
the reference SRAM's pin edge and in the same corner of tile 6. Trial 3
thinned the stacks within 20 um of the tiles' pin edges, but fed every rail
there only every 30.7 um, which cost 2.8 mV of VDD drop on the estimate,
more than a fifth of the 13.3 mV share, for a gain inside the spread of the
draws. Split cuts left their pads on M4 and M5 closer than the deck's end of
line and spacing rules allow (135,234 router markers, all on M4 and M5),
so trial 5 cannot stand, and trial 4, with the stacks only aligned to the
tracks, was worse than trial 2.

Trials 2, 7, 8 and 9 show how far a small change moves the figure: the
placement follows every change of the grid or the blockages, and the
overflow moves by some tens of edges with it (45, 62, 23 and 46). The
notch mouths, 6 um on each side of a notch's spine-side east corner and
6 um deep, are kept because the wires that they clear are the ones that
made the hot spot that trial 1 left; their own gain is inside that spread.

Result
------

Trial 8 is the layout from commit 13f49a1 on: the AXI4 pins over the
channel east of the centre, stacks at most four cuts wide
(``rail_stack_columns``), and the notch mouths. Global routing leaves 23
edges over the derated capacity, none short of free tracks and none over
by more than one track; detailed routing leaves no marker and no wiring
fault. At the end of the flow (``reports/8_finish.txt``)::

    setup at SS, core_clk: WNS 108.3 ps, TNS 0.0 ps, 0 failing ends
    hold at FF, core_clk: WNS 5.0 ps, TNS 0.0 ps, 0 failing ends
    hold at FF, fabric_clk: WNS 5.0 ps, TNS 0.0 ps, 0 failing ends

The figure is not zero, so the overflow stays in ``signoff/pending``. Its
edges are singles around the die's centre column, where the reference
SRAM's pins, the candidate table and two M7 straps meet. Not tried: a
wider spine or die, which the die area goal of 80,500 um2 does not leave
room for, and moving the reference SRAMs off the centre, which the plan's
data-flow order puts there. Runs R025 and R026 sign off this layout from
a clean checkout, R026 with the mouths' blockages taken out before fill.
