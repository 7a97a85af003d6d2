R030: DRC of the release 1.1 top at seeds 4 to 11, and the 'tool:' rows again
=============================================================================

DRC draws
---------

On the release 1.1 layout (commit f33d334, run R026; the top's final DEF
has R026's SHA-256, 0e7b9a09...), ``signoff run signoff/rce_top.toml -j 4
--only drc --seed S --out build/signoff/drc-sS`` ran for S = 4 to 11
(seed 11 with ``-j 3``), two to four at a time, 55 to 77 minutes each.
Every run passed, with 0 markers in the rules that it judges. The windows
were counted by ``flow/drc_windows.py`` over R026's own draw, seeds 2 and
3 (run R028) and these::

    R026: 168 windows, 168 of 840 so far (20.0%)
    seed 2: 261 (31.1%)    seed 3: 315 (37.5%)    seed 4: 338 (40.2%)
    seed 5: 357 (42.5%)    seed 6: 371 (44.2%)    seed 7: 380 (45.2%)
    seed 8: 391 (46.5%)    seed 9: 398 (47.4%)    seed 10: 403 (48.0%)
    seed 11: 411 (48.9%)
    covered: 411 of 840 windows (48.9%)

==========  ======================  ==================
Draw        Markers, judged rules   Markers, stock
==========  ======================  ==================
seed 4      0                       294,099
seed 5      0                       294,950
seed 6      0                       296,618
seed 7      0                       296,656
seed 8      0                       293,296
seed 9      0                       297,402
seed 10     0                       297,484
seed 11     0                       297,859
==========  ======================  ==================

The stock markers lie in the 17 rules that stock blocks break too, which
the sign-off counts and does not judge, as in runs R021 and R028. Seed 11
yielded 167 window files that the count could place. The draws favour the
spine: a map of the drawn windows shows nearly every window of the spine's
rows drawn, and the rows over the tiles drawn at a few windows a seed, so
each seed added fewer new windows (23, 19, 14, 9, 11, 7, 5, 8 for seeds 4
to 11). 51.1% of the die's windows, nearly all of them over the tiles,
have not been drawn on this layout, so half of the top has still not been
checked by the deck; this stays open. The tile's own sign-off (R026) drew 36 of its 56
windows with 0 judged markers. Seeds 12 to 14 were started and stopped
before they ended, for want of time; they are not counted.

The 'tool:' rows
----------------

``signoff run signoff/rce_top.toml -j 2 --only placement,macros --out
build/signoff/tool-rows``, with the sign-off command at version 1.6d, on
the same layout: placement 3 of 4 items (overlap 8, padding 8) and macros
18 of 19 items (78,271 overlaps), the same findings as in R026. Both rows
stay in ``signoff/pending`` as 'tool:' rows.

Tile timing views
-----------------

The tile's Liberty views are written one corner a run, from an SDC
without ``set_driving_cell`` (``flow/tile_views.tcl``). In R026's views
the first clock-to-output arc reads 196.1 ps at SS, 142.8 ps at TT and
112.7 ps at FF (its first table entry), so the fast view carries the fast
corner's delays.
