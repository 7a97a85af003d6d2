R016: sign-off of the tile on the 58% outline
=============================================

The full sign-off of the tile at 66.96 x 80 um (the flow of commit 21d0453, the
layout of run R012 with the ECO stage) ends SIGNOFF PASS with every check
passing, and its figures are recorded in ``runs/signoff.csv``.

::

    figures: synth_cells=17835 die_area_um2=5356.8 core_area_um2=5194 cell_area_um2=2896.6 power_mw=9.4594 period_ns=0.909 setup_slack_ns=0.18666 hold_slack_ns=0.009938
    SIGNOFF PASS rce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The die area goal of 5,400 um2 passes (5,356.8 um2). Setup is +186.7 ps
and hold +9.9 ps at FF. The tile's own IR drop is 0.161% on VDD and 0.169%
on VSS against its 0.5% share (trial of run R012). Its power comes from its
own bench's workload (9.46 mW), 3.7% under the 9.83 mW that the top's peak
run gave a tile in run R011: its gate-level runs inside the top's bench
failed the dispatch engine's read_returns assertion at power-up, whose
disable condition reads a synchronized reset that random initial states
can start at 1, so that arrangement was taken back.

Two earlier runs of this layout failed on files that a rebuild rewrote while
they read them (the tile's GDS was older than its database); they are not
figures of the design.
