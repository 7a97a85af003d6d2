R018: static IR drop of the top, cause and grid
===============================================

Run R017 failed the top's sign-off on static IR drop alone: VSS 3.30% (23.1
mV) at the spine's east end and VDD 1.91% (13.4 mV) on the spine's south
edge, against the top's share of 1.9% (13.3 mV). The record before gave the
bump columns as the cause. This run measured where the drop comes from
before changing the grid, and took the grid through two changes, each
judged by the sign-off's ``power`` and ``ir`` checks on a full layout.

The estimate
------------

``flow/top_ir.tcl`` estimated the drop with M8 and M9 at 0.01 ohm, no via
resistance and the power spread evenly, and read 6.5 mV on VSS where the
sign-off read 23.1. It now takes the sheet and cut resistances that the
sign-off's IR step prints (setting ``ir_ohms``), each cell's power from a
power report (``IR_POWER``, the sign-off's ``power/instances.tsv``, and each
tile at the 9.459 mW of its own run), and with ``IR_REGRID=1`` it rebuilds
the grid from the settings on a placed or routed database, so that a grid
can be judged on one placement without a new layout. The grid is built by
``flow/top_grid.tcl``, which the grid stage sources too.

On the R017 layout the estimate read VSS 22.9 mV (sign-off 23.1) at the same
spot, and VDD 18.1 mV (sign-off 13.4) at the same cell. It is used to
compare grids on one placement; the sign-off judges. On the layout of the
first change below it read VSS 10.9 mV where the sign-off read 14.1, and
its worst spot lay elsewhere, so it did not serve to place the bumps.

Where the drop comes from
-------------------------

Each trial set one group of resistances near zero on the R017 layout:

.. list-table::
   :header-rows: 1

   * - Trial (R017 layout, estimate)
     - VDD
     - VSS
   * - As built
     - 18.1 mV
     - 22.9 mV
   * - M8, M9 and their vias ideal
     - 16.4
     - 14.7
   * - M7 and V7 ideal
     - 17.5
     - 20.1
   * - M1 and M2 rails ideal
     - 3.3
     - 6.9
   * - M1 to M6 and V1 to V6 ideal
     - 1.4
     - 2.3

The rails carry most of the drop. M1 and M2 rails of 18 nm are about 28
ohm/um together. Along the VSS rail at y = 134.54 um the drop rose from
3.3 mV at x = 240 um to 22.8 mV at x = 273 um: the stack at 254.98 um had
been thinned away and the traceback SRAM cuts the rail at about 254 to
271 um, so the piece east of the SRAM was fed from its east end alone,
by one stack at 285.7 um.

Stack trials
------------

On the R017 placement, grid rebuilt by the estimate (stacks left: of
11,137 VDD and 11,234 VSS crossings):

.. list-table::
   :header-rows: 1

   * - Rule for the rail stacks
     - VDD
     - VSS
     - Stacks taken off (VDD, VSS)
   * - Every crossing (one in 1)
     - 5.8 mV
     - 11.2 mV
     - 0, 0
   * - One in 3, and the first and last of each rail piece, gaps of more than 3 strap pitches filled
     - 10.2
     - 15.3
     - 6,300, 6,368
   * - As above, and every crossing more than 30 um beyond the net's outermost bump column
     - 10.2
     - 11.3
     - 6,300, 5,087
   * - As above, 20 um
     - 10.2
     - 11.3
     - 6,300, 4,752
   * - One in 4 with piece ends and the edge rule
     - 14.0
     - 15.2
     - 7,088, 5,724
   * - The third rule with stacks two cuts wide (smaller pads on M3 to M6)
     - 12.2
     - 12.6
     - 6,300, 5,087

The third rule went into the flow (commit 929f837): at the die's ends the
upper grid has already dropped most, so the rails there keep every stack;
between the columns one stack in three stays. Stacks two cuts wide gave
202 overflowing gcell edges at global routing instead of 349 on the same
netlist, but 1.3 mV more drop on VSS, and their layout left one wiring
fault in detailed routing: not taken.

Sign-off of the first change
----------------------------

The top was rebuilt on commit 929f837 and checked with
``signoff run signoff/rce_top.toml -j 4 --only power,ir``::

    PASS  power        5 of 5 items passed, 776 s
    FAIL  ir           1 of 3 items passed, 1097 s
            fail drop/VSS: 2.0199 % (at most 1.9), 14.1 mV at clkbuf_5_5_0_core_clk (273.51, 141.02)
    figures: power_mw=164.39

Synthesis ran again in this build, since its inputs include
``flow/rce_top.mk``, which changed after R017, and the tile's timing views,
which were written again after R017's synthesis: 87,745 cells against
87,730. VDD passed. The VSS map (maximum of each 20 um square of the spine, mV)
put 10.2 mV at the west end and 14.1 mV at the east end, both 66 um beyond
the outermost VSS column; VDD stayed under 8.5 mV everywhere. Global
routing left 349 overflowing gcell edges.

The second change: the bump grid shifted
----------------------------------------

The specification asks the bump grid to be symmetric about the die's
horizontal centre line only. The seven columns (four VDD, three VSS) were
shifted 5.5 um east (setting ``bump_shift``), so that VSS stands nearer
the east end with the traceback logic. A drop that grows with the square
of the distance beyond the last column evens the two ends at about this
shift (about 12 mV each). VDD then lies 20.7 um from the east edge and
31.7 um from the west edge. The sign-off's power sources are written from
the grid stage's bump list by ``make bump-sources`` and checked by ``make
check-bump-sources``, which failed as it should on the old sources (line 3:
20.232 um against the list's 25.732 um) before they were written again.

The top was rebuilt on commit 5767027 and checked again with ``signoff run
signoff/rce_top.toml -j 8 --only power,ir``::

    PASS  power        5 of 5 items passed, 725 s
    FAIL  ir           2 of 4 items passed, 1100 s
            fail pending/drop/VSS: nothing fails under the pending row rce_top:ir:drop/VSS: remove the row
            fail pending/drop/VDD: nothing fails under the pending row rce_top:ir:drop/VDD: remove the row
    figures: power_mw=164.37

    drop/VDD: 1.3243 % (at most 1.9), 9.27 mV at clkbuf_leaf_514_core_clk (231.12, 129.95)
    drop/VSS: 1.7254 % (at most 1.9), 12.1 mV at clkbuf_leaf_494_core_clk (273.51, 145.34)

Both rails pass; the two failures are the IR rows of the pending list,
which were then taken off. Global routing of this layout left 286
overflowing gcell edges (listed in pending), none short of tracks, and
detailed routing 0 markers. The full sign-off of this grid is run R019.
