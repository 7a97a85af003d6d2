R021: DRC of the top at other seeds
===================================

The sign-off's ``drc`` check runs the deck on 168 of the top's 840 windows
a run; ``--seed`` draws others. On the layout of runs R018 and R019 (the
top's final DEF has the same SHA-256 in the working build and in R019's
clone), ``signoff run signoff/rce_top.toml -j 4 --only drc --seed S --out
build/signoff/drc-sS`` ran for S = 2, 3 and 4, beside R019's own draw.
Each passed with 0 markers in the rules that it judges. The windows drawn
were counted by ``flow/drc_windows.py`` (``$PYTHON_EXE flow/drc_windows.py
--die 292.464 274.75 FOLDERS``), whose first version counted every window
as the whole die and reported 1 of 840: fixed in commit 6656919.

::

    R019 (sign-off's own draw): 167 windows, 167 of 840 so far (19.9%)
    seed 2: 168 windows, 259 of 840 so far (30.8%)
    seed 3: 168 windows, 312 of 840 so far (37.1%)
    seed 4: 168 windows, 336 of 840 so far (40.0%)
    covered: 336 of 840 windows (40.0%)

(The sign-off's own draw is counted as 167 because two of its windows fall
in one 9.75 x 9.81 um cell of the counter's grid.) The draws overlap more
than independent ones would: the fourth added 24 windows. 60% of the die's
windows have not been drawn, so most of the die has not been checked by
the deck; this stays an open item. A fifth seed was not run for lack of
time.

Markers
-------

Every marker of the four runs lies in the 18 rules that stock blocks
break too, which the sign-off counts and does not judge (R019: 344,356;
seeds 2, 3, 4: 344,875, 348,657 and 346,337). By rule, R019's draw:

====================  ========
Rule                  Markers
====================  ========
V7.M8.AUX.2            178,017
V6.M7.AUX.2             36,601
V2.M3.AUX.2             33,050
V5.M6.AUX.2             26,083
V4.M5.AUX.2             24,749
LIG.S.4-5               17,193
M1.S.2                  17,160
M4.S.5                   4,710
M5.W.2                   4,615
M5.S.5                     999
V3.M4.AUX.2                607
LIG.LISD.S.7               258
V0.S.1                     181
M4.S.3                      40
V1.S.4                      34
GATE.S.1                    33
M4.S.4                      20
LIG.SDT.S.8                  6
====================  ========

The seeds' counts by rule are of the same size (seed 4: V7.M8.AUX.2
174,769, V6.M7.AUX.2 39,331, V2.M3.AUX.2 34,810, and so on), with GATE.S.1
absent from seeds 2 and 3. No marker in a judged rule was found in any
run.
