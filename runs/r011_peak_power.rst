R011 Power and IR drop at the peak load
=======================================

Run R010 took its power from the whole of ``+test=workload``, reset, fill
and drain included, and each tile counted with the power of the tile bench's
own workload, whose candidates have random lengths of 15 to 108 bases and
partly invalid windows. Neither is the specification's peak load. The bench
run ``+test=peak`` now gives it (see the plan, section Power grid and IR
drop), and both levels take their power from its steady part, between the
headers of records 20 and 140.

The bench's own counters on the RTL (``signoff run signoff/rce_tile.toml
--only design,bench``)::

    peak: records 20 to 140 from 3380.1 to 17124.2 ns, 15120 core cycles, 126.00 a record
    peak: 640 index reads and 2560 candidate windows in all, 1920 windows in the steady part
    peak: 32 lanes scoring 100.0% of the cycles at 252 cycles a candidate

A probe bound into a separate simulation, outside the repository, counted
each lane from its ``disp_start`` to its ``res_valid`` over the same span:
every lane of every tile was scoring in 100.0% of the 15,120 cycles, with 240
candidates started in each tile.

The sign-off ran on the R010 layout (``build/rce_top`` and the tile's
sign-off outputs of run R008), power and IR only, with ``-j 2``: first the
tile, then the top. A partial tile run does not count as the tile's own run
at the top, so the top's run gave each tile its 9.827 mW through
``power.macro_mw`` in a copy of the configuration. In a full sign-off the
top takes it from the tile's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R010 (``+test=workload``, whole run)
     - R011 (``+test=peak``, 3381 to 17124 ns)
   * - Tile power
     - 9.485 mW (tile bench)
     - 9.827 mW (``u_tile0`` in the top's bench)
   * - Tile drop, VDD and VSS
     - 0.137%, 0.129%
     - 0.138%, 0.131% (limit 0.5%)
   * - Top power, tiles and SRAMs included
     - 163.73 mW
     - 167.42 mW
   * - Top's own cells
     - 48.12 mW
     - 49.06 mW
   * - Top drop, VDD
     - 1.77%, at ``rebuffer1987`` (294.08, 129.41)
     - 1.79% (12.52 mV), at the same cell (limit 1.9%)
   * - Top drop, VSS
     - 0.97%, at ``_090720_`` (1.59, 95.66)
     - 0.99% (6.92 mV), at the same cell
   * - Worst tile placement at 1.25 times peak power
     - 0.81% (``u_tile3``, VDD)
     - 0.83% (``u_tile3``, VDD); ``u_tile7``, mirrored, 0.82% (limit 3%)
   * - Top's worst drop anywhere plus the tile's own, at 1.25 times
     - 2.39%
     - 2.41%

``checks/ir_placements.py`` on these outputs::

    tile     orient mirrored  VDD top   tile  x1.25     %  VSS top   tile  x1.25     %  limit  result
    u_tile3  N      no           3.70  0.966   5.83  0.83     2.12  0.966   3.85  0.55   3.0%  pass
    u_tile7  FS     yes          3.65  0.966   5.76  0.82     2.05  0.966   3.77  0.54   3.0%  pass
    CHECK PASS ir_placements

The load rises by 2%, and the worst drops stay at the spine's east and west
ends, which are set by the top's own cells: a top run with the tiles at no
power gave VDD 1.75% and VSS 0.90%.

Each SRAM counts with its Liberty power (about 3.1 mW, internal power at this
activity plus 0.13 mW leakage) and with the specification's assumed power
added to it, 39.74 mW for the seven where the specification assumes 18 mW.
The top's power and drops are therefore estimates on the high side.

Reads with no place in the reference, sent with the threshold at 255 so that
each goes through traceback, were tried in the same bench before the peak
case was fixed. Their paths hold about 54 edits each, a segment took 161.4
cycles and the lanes scored in 78.1% of the cycles, and the bench's own
check failed the run. A probe of the traceback walk showed it waiting in its
decode state for room in its 16-entry edit queue in 5,514 of 19,372 cycles,
while the encoder emitted the other group's record. Such reads therefore
load the lanes less than the peak case does.

With the tile tested where it stands, its coverage passes with 100% of
lines and branches from the peak run alone, and its mutants pass with 30 of
30 and 18 of 20 in control logic, the tile bench included. The sign-off
notes that at a release only the design's own bench binds, and the peak run
alone catches 30% of each set, below the bars of 85% and 70%. The two
survivors, both the score cell's saturation (``~&score`` stuck at 1), are
missed by both benches.

Not run: the whole sign-off of either level with the new bench
configuration, and the tile's gatesim on it.
