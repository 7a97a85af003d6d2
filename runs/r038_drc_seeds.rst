R038: DRC draws at seeds 6 to 12 on release 1.2's top
=====================================================

On release 1.2's routed top (commit e6d5aaa, run R033), in the build of
R033, ``signoff run signoff/rce_top.toml -j 4 --only drc --seed S --out
build/signoff/drc-sS`` for S = 6 to 11, three at a time, each pinned to
its own four cores, and for S = 12 with ``-j 3`` on the three cores left. Each run passed the drc check, with 0 markers in the
rules that it judges; the stock markers that it counts and does not judge
numbered 294,722 to 299,365 in 16 or 17 rules.

Counted with R033's draw and seeds 2 to 5 (run R033) by
``flow/drc_windows.py --die 292.464 274.75 --band spine 80 194.75 --band
south-tiles 0 80 --band north-tiles 194.75 274.75``::

    R033: 168 (20.0%)    seed 2: 263 (31.3%)    seed 3: 311 (37.0%)
    seed 4: 338 (40.2%)  seed 5: 358 (42.6%)    seed 6: 373 (44.4%)
    seed 7: 382 (45.5%)  seed 8: 393 (46.8%)    seed 9: 400 (47.6%)
    seed 10: 409 (48.7%) seed 11: 417 (49.6%)   seed 12: 421 (50.1%)
    covered: 421 of 840 windows (50.1%)
    band spine (80 to 194.75 um, 12 rows): 325 of 360 windows (90.3%)
    band south-tiles (0 to 80 um, 8 rows): 46 of 240 windows (19.2%)
    band north-tiles (194.75 to 274.75 um, 8 rows): 50 of 240 windows (20.8%)

(The draw of seed 11 counts 167 windows: two of its window files read as
one window.) The draws favour the spine, where the top's own cells stand:
nine in ten of its windows have been drawn. The tile rows hold the eight
tiles, whose own layout was drawn at its level in every window that holds
it (run R031), and the top's notches and channels; four in five of their
windows at the top level are not drawn. The new windows per draw fell
from 95 to 4, so further seeds add little. 419 windows stay undrawn; this
stays open.
