R028: DRC of the release 1.1 top at other seeds
===============================================

The sign-off's ``drc`` check runs the deck on 168 of the top's 840 windows
a run, and ``--seed`` draws others. R026's own draw was followed by
``signoff run signoff/rce_top.toml -j 4 --only drc --seed S --out
build/signoff/drc-sS`` for S = 2 and 3, in a working build whose top was
made from the same commit. Its final DEF has the SHA-256 of R026's
(0e7b9a09...), and its GDS differs from R026's only in the date records
(equal SHA-256 with the BGNLIB and BGNSTR records left out). Each run
passed with 0 markers in the rules that it judges. The windows were
counted by ``flow/drc_windows.py``::

    R026 (sign-off's own draw): 168 windows, 168 of 840 so far (20.0%)
    seed 2: 168 windows, 261 of 840 so far (31.1%)
    seed 3: 168 windows, 315 of 840 so far (37.5%)
    covered: 315 of 840 windows (37.5%)

==========  ======================  ==================
Draw        Markers, judged rules   Markers, stock
==========  ======================  ==================
R026        0                       296,692
seed 2      0                       295,511
seed 3      0                       297,798
==========  ======================  ==================

The stock markers lie in the 17 rules that stock blocks break too, which
the sign-off counts and does not judge, as in run R021. As there, the
draws overlap more than independent ones would, and each adds fewer new
windows than the last. 62.5% of the die's windows have not been drawn on
this layout, so most of the top has not been checked by the deck; this
stays open. A seed on this machine took 50 to 70 minutes beside the other
runs, and no further seed was run.
