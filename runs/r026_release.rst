R026: Release 1.1, make signoff from a fresh clone
==================================================

``make -j2 signoff THREADS=8 RECORD=1`` in a fresh clone of commit f33d334
in the project's folder, with its build folder under /var/cache. It rebuilt
both levels from the sources, ran the sign-off command on each, and then,
in a second make, the project's own checks on the routed levels, which ran
to the end in the fresh build (the miss of R022)::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    CHECK PASS xcheck_reset/rtl
    CHECK PASS scan_shift/rce_tile
    CHECK PASS ir_placements
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_top
    CHECK PASS flat_timing: every mode at SS and FF

The tile's final DEF has the SHA-256 of R019 (f157fe51...), so its figures
are those of release 1.0. The top's final DEF (0e7b9a09...) is that of the
R025 layout with the notch mouths' blockages taken out before fill. Lock
was compared and passed at both levels.

Top figures
-----------

=========================  =====================  =====================
Figure                     R019                   R026
=========================  =====================  =====================
Setup, func and mbist, SS  +97.8 ps               +110.5 ps
Setup, shift, SS           +4.42 ns               +4.42 ns
Hold SS / TT / FF          +8.9 / +6.2 / +1.5 ps  +9.2 / +7.8 / +2.5 ps
Flat timing setup / hold   +94.5 / +1.5 ps        +106.8 / +2.5 ps
Global routing overflow    286                    23
Router markers             0                      0
Power at peak              164.37 mW              164.07 mW
IR drop VDD                9.27 mV (1.32%)        8.86 mV (1.27%)
IR drop VSS                12.08 mV (1.73%)       13.22 mV (1.89%)
Worst tile placement       1.56%                  1.56% (u_tile4, VSS)
Placed cells               105,015                107,877
SLVT share, top / overall  0.98 / 0.47%           2.15 / 0.97%
=========================  =====================  =====================

The placement and macros checks stay open on the 'tool:' rows with the
findings of R019 (overlap 8 and padding 8; 78,271 bounding-box overlaps,
one more than R019's because fill now reaches the notch mouths). The
placed-in-rows finding of R025 is gone. The top's ``gatesim`` ran the
bench's twelve runs on the final netlist, the new case ``lane_diagonals``
and the planted coupling fault included, and passed 24 of 24; ``mutants``
passed with 29 of 30 and 20 of 20 in control.

Clocks at SS (``make check-top-clock``): core_clk 328.8 ps mean insertion
and 28.6 ps skew over 30,574 registers, fabric_clk 259.1 and 17.9 ps, tck
156.0 and 9.2 ps. Scan: 188 chains, the longest 364 flops, all shifting
through their DEF length. IR at the eight tile placements at 1.25 times
peak power: worst u_tile4 VSS at 1.56% of the 3% limit; the bounds from
the top's worst drop anywhere are 1.79% on VDD and 2.57% on VSS.

What got worse
--------------

The top's VSS drop rose from 12.08 to 13.22 mV, 0.08 mV under its 13.3 mV
share. Its worst point moved from the spine's east end to its west end, at
(1.08, 150.20) um, 64.8 um from the nearest VSS feed point. The four-cut
rail stacks (R024) add resistance to every rail's feed, and the flow's own
estimate of that cost (0.06 mV) was far too low. The check passes, but the
margin is gone, so any later change of the top's grid or placement must be
judged by the sign-off's IR check.

Not run in this make: DRC at other seeds (run R028) and the hand-off
views (run R027). The SLVT share and the top's floorplan targets were run
on the same build with ``make ci-slvt`` and ``make ci-top-floorplan``,
which passed.
