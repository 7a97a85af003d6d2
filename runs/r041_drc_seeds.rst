R041: DRC draws at seeds 2 to 12 on release 1.3's top
=====================================================

On release 1.3's routed top (run R040), in the build of R040, ``signoff
run signoff/rce_top.toml -j 4 --only drc --seed S --out
build/signoff/drc-sS`` for S = 2 to 12 (``-j 3`` for seed 10), two to four
at a time, each pinned to its own cores, 29 to 62 minutes each. Every run
passed, with 0 markers in the rules that it judges (295,447 to 301,021
stock markers in 17 rules, which the sign-off counts and does not judge).
The release 1.2 draws (runs R033, R038) no longer stand for this layout,
whose placement and routing are new. Counted by ``flow/drc_windows.py
--die 292.464 275.02 --band spine 80 195.02 --band south-tiles 0 80 --band
north-tiles 195.02 275.02``::

    build/signoff/rce_top/drc: 168 windows, 168 of 840 so far (20.0%)
    build/signoff/drc-s2/drc: 168 windows, 262 of 840 so far (31.2%)
    build/signoff/drc-s6/drc: 168 windows, 369 of 840 so far (43.9%)
    build/signoff/drc-s10/drc: 168 windows, 407 of 840 so far (48.5%)
    build/signoff/drc-s12/drc: 168 windows, 420 of 840 so far (50.0%)
    covered: 420 of 840 windows (50.0%)
    band spine (80 to 195.02 um, 12 rows): 324 of 360 windows (90.0%)
    band south-tiles (0 to 80 um, 8 rows): 47 of 240 windows (19.6%)
    band north-tiles (195.02 to 275.02 um, 8 rows): 49 of 240 windows (20.4%)

The other 420 windows are not drawn, and this stays open. The last six
draws added 5 to 12 windows each. The tile rows hold the tiles, whose own layout
(unchanged since release 1.0) was drawn at its level at nine seeds (run
R031).
