R013 Hand-off views of the R010 layouts
=======================================

``make handoff BUILD=build THREADS=3 RUN=R013`` on commit ``a010b4a``, with a
clean tree, on the routed top of run R010 and the tile that it holds. The
top's build folder was a copy of R010's. The tile's was made from the
sign-off's export of the R010 tile: its ``final.def`` has the SHA-256 that
the tile's sign-off report gives for ``build/rce_tile/8_finish.def``, the
database was read from that DEF, and the GDS was taken from the tile's cell
in the top's GDS. ``make`` was given ``-o`` for both levels' ``8_finish.odb``
and ``8_finish.gds`` and for ``build/rce_top/views/tile_views.stamp``, so
that neither layout nor the tile's timing views were rebuilt. The run wrote
the 35 views of ``MANIFEST.csv`` in 30 minutes, most of them spent writing
and reading back the top's nine SDCs, and ends::

    15 mode and corner runs, slack in ps, largest difference 0.049 ps, tolerance 1.0 ps
    CHECK PASS handoff_timing

A second ``make handoff`` redid nothing and took 4 seconds.

Timing of the hand-off SDCs
---------------------------

Each SDC was read in a fresh OpenSTA session with the hand-off netlist and
the SPEF of its corner, and no other file of the flow or the sign-off. The
sign-off's figures are its ``slack`` items, which give four or five
digits, so differences up to 0.05 ps are rounding. Slack is in ps, the
worst of the register and port checks.

========  =====  ======  ========  ========  =======  ========
Level     Mode   Corner  Setup     Sign-off  Hold     Sign-off
========  =====  ======  ========  ========  =======  ========
rce_tile  func   SS       174.498   174.50    30.412   30.412
rce_tile  func   TT       225.357   225.36    16.599   16.599
rce_tile  func   FF       253.606   253.61     9.712    9.712
rce_tile  shift  SS      3810.898  3810.9     30.412   30.412
rce_tile  shift  TT      3861.757  3861.8     16.599   16.599
rce_tile  shift  FF      3890.006  3890.0      9.712    9.712
rce_top   func   SS        72.767    72.767    8.018    8.018
rce_top   func   TT       140.651   140.65     3.947    3.947
rce_top   func   FF       163.781   163.78     0.527    0.527
rce_top   shift  SS      4381.640  4381.6      8.018    8.018
rce_top   shift  TT      4463.595  4463.6      3.947    3.947
rce_top   shift  FF      4505.351  4505.4      0.527    0.527
rce_top   mbist  SS        72.767    72.767    8.018    8.018
rce_top   mbist  TT       140.651   140.65     3.947    3.947
rce_top   mbist  FF       163.781   163.78     0.527    0.527
========  =====  ======  ========  ========  =======  ========

The check was seen to fail on a wrong SDC: with the core clock's setup
uncertainty raised from 27 to 30 ps in ``rce_tile_func_ss.sdc``, it
reported ``rce_tile func SS: setup slack 171.498 ps against the
sign-off's 174.500 ps, -3.002 ps apart`` and exited 1.

Scan shift at the top
---------------------

The first versions of the SDCs met the sign-off in every mode but the
top's scan shift. The shift mode holds ``test_mode`` at 1, and with it the
test enable of all 214 clock gates, and OpenSTA then passes no rising edge
through a gate. The 13,216 core and 2,210 fabric registers behind the
gates went untimed, and dropped out of the mean clock arrival from which
the port delays count, so the ports' reference registers moved. The
shift SDCs now declare the gates' test enables don't-care, and their
reference registers are those of the function mode, as in the sign-off.
An SDC written from a mode that holds a test enable at 1 without that
declaration now stops with an error.

Two more causes moved the reference registers by up to 1.7 ps. Written in
OpenSTA alone, which reads no LEF, the mean clock arrival counted the
SRAMs' clock pins, which the sign-off leaves out as macros, so the SDCs
are now written in OpenROAD with the LEFs. They were also first written
once for each mode with all three corners loaded, where the sign-off picks
the register nearest the mean at each corner in turn, so each corner now
has an SDC of its own. On the tile, which has no SRAMs, the SDC written
with three corners loaded came within 0.13 ps of the sign-off.

=============================================  ===========  ===========  ===========
Top, scan shift: setup / hold difference       SS           TT           FF
=============================================  ===========  ===========  ===========
OpenSTA, three corners, gates untimed          +5.5 / 0.0   +4.2 / +1.6  +2.7 / -0.7
OpenSTA, three corners, gates timed            +1.0 / 0.0   +1.0 / 0.0   +0.2 / 0.0
OpenSTA, one corner, gates timed               +1.7 / 0.0   +0.8 / 0.0   +0.3 / 0.0
OpenROAD with LEFs, one corner, gates timed    +0.0 / 0.0   -0.0 / 0.0   -0.0 / 0.0
=============================================  ===========  ===========  ===========

Differences are in ps against the sign-off. In the first row the hold
slack at FF came out at -0.18 ps, a miss that the layout does not have.

The top's abstract
------------------

The abstract that ``make top-views`` wrote in run R010 had no bumps. Its
supply pins were the ends of the M7, M8 and M9 straps at the die's edges.
``flow/top_views.tcl`` now gives VDD and VSS one M9 port for each bump,
made of the three 1.92 um straps under the 16 um pad: 28 bumps on each net.
The signal pins on M3, M4, M5 and M7 are as before, and the three timing
views came out the same as R010's but for their dates.

Not checked
-----------

The tile's abstract lists its supply pins ahead of the signal pins, since
its database was read from the DEF, and is otherwise the same as the one
in ``build/rce_top/views/``. The three SPEFs of a level hold the same
parasitics and differ only in their dates. Neither GDS was read back, and
no view other than the SDCs was compared with the sign-off.
