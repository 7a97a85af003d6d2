R050: DRC draws at four seeds on release 1.5's top
==================================================

On release 1.5's routed top (run R049), in the build of R049, ``signoff
run signoff/rce_top.toml -j 3 --only drc --seed S --out
build/signoff/drc-sS`` for S = 2, 7, 5 and 3, four at a time, each pinned
to its own three cores, 43 to 44 minutes each. These are the seeds that
added most windows on release 1.4's die, which has the same size. Every
run passed, with 0 markers in the rules that it judges (332,350 to 336,460
stock markers in 16 or 17 rules, which the sign-off counts and does not
judge). Counted by ``flow/drc_windows.py --die 292.464 275.02 --band spine
80 195.02 --band south-tiles 0 80 --band north-tiles 195.02 275.02``::

    build/signoff/rce_top/drc: 168 windows, 168 of 840 so far (20.0%)
    build/signoff/drc-s2/drc: 168 windows, 262 of 840 so far (31.2%)
    build/signoff/drc-s7/drc: 168 windows, 309 of 840 so far (36.8%)
    build/signoff/drc-s5/drc: 168 windows, 336 of 840 so far (40.0%)
    build/signoff/drc-s3/drc: 168 windows, 358 of 840 so far (42.6%)
    covered: 358 of 840 windows (42.6%)
    band spine (80 to 195.02 um, 12 rows): 304 of 360 windows (84.4%)
    band south-tiles (0 to 80 um, 8 rows): 28 of 240 windows (11.7%)
    band north-tiles (195.02 to 275.02 um, 8 rows): 26 of 240 windows (10.8%)

The other 482 windows are not drawn, and this stays open. Seeds 6 and 8
to 11, which added 48 windows on release 1.4's layout, were not run on
this one.
