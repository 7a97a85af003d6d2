R006 Tile routed and signed off
===============================

``make tile`` then ``signoff run signoff/rce_tile.toml -j 4 --record
--out build/so/tile_full``, on commit ``2578213``. The run gave ``SIGNOFF PASS rce_tile`` with 26
checks passed, and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Insertion / skew at SS
     - Overflow
     - DRC
     - Cells
   * - 6_cts
     - +77.1 ps
     - +10.0 ps
     - 152.5 / 3.7 ps
     - n/a
     - n/a
     - 18,392
   * - 7_route (extracted)
     - +100.3 ps
     - +9.8 ps
     - 141.3 / 3.7 ps
     - 0
     - 0
     - 18,476
   * - sign-off
     - +174.5 ps
     - +9.7 ps
     - 141 / 4.2 ps
     - 0
     - 0 (22,437 stock markers)
     - 18,476

The clock tree is 118 BUFx12 in three levels on M4 to M6. Global routing
first overflowed on 258 tracks and cleared after three more passes, with
19% of the tracks used.

The first full run failed three checks. ``electrical`` found two inputs
(``disp_chain``, ``disp_last``) that met logic with no buffer between, so
the clock tree stage now buffers every such input. ``parasitics``, ``power``
and ``ir`` could not match the parasitics to those buffers, whose names
kept the ports' bus brackets (``disp_lane_en[0]_buffer468``); the buffers
now take the port name without brackets. The second run passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=9.4846 setup_slack_ns=0.1745 hold_slack_ns=0.009712
   SIGNOFF PASS rce_tile: 26 passed

The tile's own IR drop is 0.137% (0.96 mV) against its share of 0.5%, at
9.48 mW from the tile bench's workload. Utilization by the sign-off's
definition (cells over the whole core) is 52.2%; over the L-shaped area it
is 54.1%, under the 58% target. Two mutants survive in the saturation of
the +1 step (``~&score`` stuck at 1): no score inside the band reaches 255
with segments of at most 108 bases, so no input can show them.
