R005 Top bench at a band width of 36
=====================================

``signoff run signoff/rce_top.toml --only lock,design,bench`` on commit
``022ab78`` (dispatch made generic in the band width), with the cases that
``model/gen_cases.py`` writes at a band width of 36.

The first bench run at 36 failed five of its twelve runs (mixed, stalls,
indel, core_reset, all_resets) with wrong scores and kinds, while all passed
at 32. Dispatch held constants for a band width of 32: its launch came 66
cycles ahead of tile cycle 0, which starved lanes 14 and 15 of their first
reference words at 36, and the end diagonal travelled in 5 bits, which
cannot hold diagonals 32 to 35. After the fix every run passes::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    figures: bench_segment_cycles=126
    record headers 30 to 130: 12601 core cycles, 126.01 a segment

The lanes are then busy in every cycle: each group's segments start
``2L + B`` = 252 cycles apart and the two groups alternate, which gives the
lane bound of (216 + 36)/2 = 126 cycles a segment. The locked goal of 124
is stated at a band width of 32 and stays open for 36 (``signoff/pending``).

Not covered by the bench: no case has a best end diagonal of 32 or more, so
the sixth bit of the diagonal is exercised only by the dispatch group test
that was run outside the repository.
