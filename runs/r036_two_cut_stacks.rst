R036: Two-cut rail stacks everywhere, make signoff on commit eb163c3
===================================================================

``make route-top THREADS=8 SEED=1`` and then ``make -j2 signoff THREADS=8
RECORD=1`` in a fresh clone of commit eb163c3 (rail stacks two cuts wide
everywhere, run R035), its build folder under /var/cache and started from
release 1.2's build folder (run R033).

The tile's stamps in that folder did not match the commit, so make built
the tile again from its sources. Its final DEF has the SHA-256 of R019,
R026 and R033 (f157fe51...), and it signs off again::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top was built from its floorplan on (its synthesized netlist is
R033's). Global routing left **no gcell edge** over the reserve, after
the first routing and after the repair; detailed routing left 0 markers.
The sign-off then failed on the static IR drop::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.944 % (at most 1.9), 13.6 mV at rebuffer4609 (273.24, 139.4)
    SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: ir; open: placement, macros; ...

Every other check of the top passed or stayed open on its 'tool:' row
(placement: 8 and 8; macros: 78,268 bounding-box overlaps). The project's
own checks after the sign-off did not run, since make stopped at the
failing level. This build is not a release.

Figures
-------

==========================  =====================  =====================
Figure                      R033 (release 1.2)     R036
==========================  =====================  =====================
Global routing overflow     2                      0
Router markers              0                      0
Setup, func and mbist, SS   +98.3 ps               +97.1 ps
Hold SS / TT / FF           +11.7 / +7.4 / +2.5    +10.3 / +6.8 / +3.3
Power at peak               164.34 mW              164.03 mW
IR drop VDD                 9.44 mV (1.35%)        10.17 mV (1.45%)
IR drop VSS                 12.80 mV (1.83%)       13.61 mV (1.94%)
==========================  =====================  =====================

Where the VSS drop rose, read from the sign-off's per-pin voltages
(``ir/VSS.voltage.csv`` of each run):

=================================  =========  =========
Part of the die                    R033       R036
=================================  =========  =========
West end, x < 41.7 um              12.80 mV   12.78 mV
Between the bump columns           10.85 mV   11.44 mV
East end, x > 261.7 um             12.73 mV   13.61 mV
=================================  =========  =========

The worst point moved from the west end to the east end, among the
traceback logic on the short rail pieces east of the traceback SRAMs,
beyond the last VSS bump column: there every rail is fed at every strap,
and the drop rests on the stacks, whose cut resistance the two cuts
doubled on four of their five cut layers. At the west end, where the
cells draw less, the drop did not change. The flow's own estimate, which
spreads the power evenly, had put the rise at 0.13 mV (run R035); it does
not see that load.

Commit 21cf319 keeps the stacks four cuts wide at the east end, beyond
rail_stack_far of the last bump column, and narrows the others after the
grid is built.
