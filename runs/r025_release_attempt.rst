R025: Sign-off of the new top layout, stopped
=============================================

``make -j2 signoff THREADS=8 RECORD=1`` ran in a fresh clone of commit
e5f0a14 (the layout of run R024, trial 8), with its build folder under
/var/cache. The top's final DEF had the same SHA-256 as trial 8's. Global
routing left 23 edges over the derated capacity and detailed routing no
marker, as in R024.

The tile signed off as before::

    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top passed every check that had finished before the run was stopped
(lock, size, design, structure, bench, coverage, crossings, grid, rtl,
equiv, lvs, parasitics, electrical, corners, slack with 72 of 72 items,
power, routing, gatesim with 24 of 24, and ir), and the two checks of the
'tool:' rows stayed open. The placement check showed a new finding beside
the rows' own::

    fail legal: check_placement: placed in rows (16): PHY_EDGE_ROW_1011_Right_1455,
      PHY_EDGE_ROW_1012_Right_1456 and 14 more; overlap (8): ...; padding (8): ...
    fail overlap: 78271 overlaps: u_tile0 and FILLER_497_10 at (1.08, 194.75), ...

The 16 cells are the end taps of the two rows of each notch that run into
the spine's margin. The notch mouth blockages of R024 cover them, and the
legalizer's check counts a cell in a blockage as outside the rows. This is
a fault of the layout, not of the command, so the run was stopped before
its DRC and the project's own checks, and the layout was fixed.

Fix
---

The blockages keep the placer's and the repair's cells out of the mouths
and have no use once the top is routed. The fill stage now takes them out
before it fills (commit f33d334), so fill reaches the mouths and no cell
stands in a blockage. Routing is untouched. A first fix that drew the
mouths short of the notches' rows changed the placement, and global
routing then left 38 edges, within the spread of R024's draws; it was not
kept.

On the R025 layout with the new fill stage, ``signoff run
signoff/rce_top.toml --only placement`` leaves only the 'tool:' row's
findings (overlap 8, padding 8). Run R026 signs off the fixed layout.
