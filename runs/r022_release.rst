R022: release 1.0, make signoff from a fresh clone
==================================================

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit b0a9b81 in
the project's folder, with its build folder under /var/cache::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record
    CHECK PASS flat_timing: every mode at SS and FF
    CHECK PASS clock_tree/rce_top
    CHECK PASS scan_shift/rce_tile
    scan_shift.py: error: argument --def: expected one argument
    make: *** [Makefile:265: ci-top-shift] Error 2

Both sign-offs give the verdicts of run R019, with ``lock`` now compared
and passing. The make then failed at ``ci-top-shift``: ``TOP_DEF`` is
taken when make reads the Makefile, before the top's final DEF exists in a
fresh build, so the check got no DEF. ``ci-xcheck-rtl`` and
``ci-ir-placements`` did not run in this make. The same three checks passed
on the same layouts in R019, run as separate make calls. This is an open
miss of release 1.0: ``make signoff`` from a clean checkout does not run to
its end until ``TOP_DEF`` is taken at run time.
