R019: sign-off of both levels from a fresh clone
================================================

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit cbe81e0
(outside the project's folder, with an empty environment but ``PATH``):
both levels rebuilt from the sources to GDS, the sign-off of each, and the
project's routed checks. The layouts are the same files as those of the
working build: the tile's final DEF and the top's have the same SHA-256
(f157fe51... and 184b12b0...), so the records R018 and the DRC runs of other
seeds below judge the same layouts.

::

    SIGNOFF PASS rce_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rce_top (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, record

The top fails nothing but the two 'tool:' rows of ``signoff/pending``.
``lock`` was not applicable in the clone, whose parent folder holds no
locked limits; ``signoff run ... --only lock`` passed for both levels in the
project's folder on commit f9c4629, with the same limits files.
``record`` wrote the figures to the clone's ``runs/signoff.csv``, which
this commit carries.

The make then stopped at ``check-flat-timing``: all six runs failed to open
their logs, since the fresh build had no ``build/ci`` folder. Commit
b0a9b81 makes the folder, and the remaining targets of ``make signoff``
(``check-flat-timing check-top-clock ci-tile-shift ci-top-shift
ci-xcheck-rtl ci-ir-placements``) were run in the same clone on that
commit, on the same builds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_tile
     - rce_top
   * - Outline
     - 66.96 x 80 um (5,356.8 um2), notch 16.74 x 20 um
     - 292.464 x 274.75 um (80,354 um2), spine 114.75 um
   * - Utilization
     - 58.16% of the L shape, routed (own check)
     - \-
   * - Setup WNS at SS, func
     - +186.7 ps
     - +97.8 ps (func and mbist), +4,421 ps (shift)
   * - Setup WNS at TT and FF
     - +232.3, +257.0 ps
     - +156.7, +178.9 ps
   * - Hold WNS at SS, TT, FF (every mode)
     - +31.2, +16.6, +9.9 ps
     - +8.9, +6.2, +1.5 ps
   * - TNS
     - 0
     - 0
   * - Global routing
     - 0 overflowing edges
     - 286 edges over the derated capacity, 0 short of tracks (pending)
   * - Router markers, DRC
     - 0, 0
     - 0, 0 (168 of 840 windows; other seeds below)
   * - LVS
     - pass
     - pass (SRAMs as black boxes)
   * - Power at the peak load
     - 9.459 mW
     - 164.37 mW (estimate: SRAM power assumed)
   * - IR drop, sign-off
     - 0.169% (1.19 mV)
     - VDD 1.32% (9.27 mV), VSS 1.73% (12.1 mV), share 1.9%
   * - Cells
     - 17,835 synthesized, 18,431 placed
     - 87,730 synthesized, 105,015 placed; 230,071 on both levels
   * - Clock
     - insertion 138.8 ps (SS), skew 5.8 ps
     - core_clk insertion 353.2 ps (SS), skew 33.5 ps
   * - Mutants
     - 100% and 90% (control)
     - 29 of 30 and 16 of 20 (control)
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.16%, 96.95%
   * - Planted faults
     - \-
     - 3 of 3 caught

The surviving mutants of the top's run: the input port's PEEK decode
(proved equal at the ports, run R015), and four in the control group, none
of them killed by a better test yet: 92, 97 and 109 in the tile's score
cell (``rce_score_cell.sv`` lines 37, 31 and 59, in lanes that the top's
bench drives little; the tile's own run kills every mutant of its draw),
and 96 in the memory BIST's state machine (``rce_mbist.sv`` line 191, the
DRAIN state's term of ``bist_en``).

The project's own checks
------------------------

In the clone, on commit b0a9b81 and the builds above:

- ``check-flat-timing``: the top with both levels' netlists and
  parasitics, every mode at SS and FF, passes. core_clk: func setup
  +94.5 ps at SS, hold +9.0 ps at SS and +1.5 ps at FF; shift setup
  +4,418 ps; mbist as func. 71 of about 254,860 nets' drivers have no
  parasitics.
- ``check-top-clock``: core_clk insertion 355.8 ps mean (341.1 to 378.9)
  at SS, skew 37.8 ps over 30,574 registers; 210.3 ps and 26.6 ps at FF.
  fabric_clk 256.1 ps, skew 28.4 ps (SS); tck 203.7 ps, 17.7 ps (SS).
- ``ci-tile-clock`` (working build, same tile): 143.5 ps mean, skew 6.4 ps
  at SS; 83.5 ps and 5.7 ps at FF.
- ``ci-tile-shift``, ``ci-top-shift``: 12 of 12 and 188 of 188 chains
  shift their own pattern through exactly their DEF length.
- ``ci-xcheck-rtl`` and (working build) ``ci-xcheck-netlist``: no control
  output unknown after reset.
- ``ci-ir-placements``, at 1.25 times peak power against 3%, the top's
  drop at each tile's pins from this run's IR check plus the tile's own
  (1.185 mV):

  .. list-table::
     :header-rows: 1

     * - Tile
       - Orientation
       - VDD
       - VSS
     * - u_tile0
       - N
       - 0.55%
       - 1.56%
     * - u_tile1
       - N
       - 0.49%
       - 0.96%
     * - u_tile2
       - N
       - 0.59%
       - 0.91%
     * - u_tile3
       - N
       - 0.62%
       - 1.21%
     * - u_tile4
       - FS (mirrored)
       - 0.54%
       - 1.56%
     * - u_tile5
       - FS (mirrored)
       - 0.48%
       - 0.97%
     * - u_tile6
       - FS (mirrored)
       - 0.59%
       - 0.93%
     * - u_tile7
       - FS (mirrored)
       - 0.63%
       - 1.32%

  Worst u_tile0 VSS, 1.56%. Bounds from the top's worst drop anywhere
  plus the tile's own, at 1.25 times: VDD 1.87%, VSS 2.37%.
