R045: DRC draws at nine seeds on release 1.4's top
==================================================

On release 1.4's routed top (run R044), in the build of R044, ``signoff
run signoff/rce_top.toml -j 3 --only drc --seed S --out
build/signoff/drc-sS`` for S = 2, 3, 5, 6, 7, 8, 9, 10 and 11, two or
three at a time, each pinned to its own cores, 40 to 47 minutes each. The
seeds were taken in the order that added most windows on release 1.3's
die, which has the same size. Every run passed, with 0 markers in the
rules that it judges (310,801 to 315,404 stock markers in 16 or 17 rules,
which the sign-off counts and does not judge). Counted by
``flow/drc_windows.py --die 292.464 275.02 --band spine 80 195.02 --band
south-tiles 0 80 --band north-tiles 195.02 275.02``::

    build/signoff/rce_top/drc: 168 windows, 168 of 840 so far (20.0%)
    build/signoff/drc-s2/drc: 168 windows, 262 of 840 so far (31.2%)
    build/signoff/drc-s7/drc: 168 windows, 306 of 840 so far (36.4%)
    build/signoff/drc-s5/drc: 168 windows, 335 of 840 so far (39.9%)
    build/signoff/drc-s3/drc: 168 windows, 356 of 840 so far (42.4%)
    build/signoff/drc-s6/drc: 168 windows, 369 of 840 so far (43.9%)
    build/signoff/drc-s10/drc: 168 windows, 381 of 840 so far (45.4%)
    build/signoff/drc-s8/drc: 168 windows, 391 of 840 so far (46.5%)
    build/signoff/drc-s11/drc: 167 windows, 399 of 840 so far (47.5%)
    build/signoff/drc-s9/drc: 168 windows, 406 of 840 so far (48.3%)
    covered: 406 of 840 windows (48.3%)
    band spine (80 to 195.02 um, 12 rows): 323 of 360 windows (89.7%)
    band south-tiles (0 to 80 um, 8 rows): 39 of 240 windows (16.2%)
    band north-tiles (195.02 to 275.02 um, 8 rows): 44 of 240 windows (18.3%)

The other 434 windows are not drawn, and this stays open. The last four
draws added 7 to 12 windows each. Seeds 4 and 12, which added 5 windows
each on release 1.3's die, were not run. The tile rows hold the tiles,
whose own layout (unchanged since release 1.0) was drawn at its level at
nine seeds (run R031). The release 1.3 draws (runs R040, R041) no longer
stand for this layout, whose placement, routing and M8 straps are new.
