R009 Top routed at a wider spine, first full sign-off
====================================================

``make top THREADS=8`` then ``signoff run signoff/rce_top.toml -j 8 --record
--out build/signoff/rce_top``, on commit ``ff6dd2c`` with the tile views of
run R008. The run took 43 minutes and ended ``SIGNOFF FAIL``: 22 checks
passed, ``structure``, ``drc`` and ``lvs`` failed, and ``size``,
``placement``, ``macros`` and ``goals`` are open on their pending rows. The
excerpt is in ``signoff/reports/rce_top_full_r009.txt``.

Changes from run R007
---------------------

- Scan ports are timed against their own chain's clock only (ports 0 to 179
  core_clk, 180 to 187 fabric_clk). Timed against both under the crossing
  bound, they failed setup by 167.5 ps.
- The spine is sized for 58% of its rows instead of 65%, and placement is
  routability-driven. The die is 313.2 x 266.65 um.
- The M9 straps were widened to 12 um under the bumps, and the sign-off's
  sources were spread over the pad area.

Floorplan trials at global routing, all at the same netlist and seed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflowing gcell edges (25% of tracks held back)
     - Edges short of free tracks
   * - Spine at 65% (R007's floorplan)
     - 2,671
     - 10
   * - Spine at 65%, routability-driven placement
     - 2,331
     - 6
   * - Spine at 65%, 55% density cap around the reference SRAMs
     - placement failed (DPL-0036), the rest of the spine at 82% use
     - n/a
   * - Spine at 58%, routability-driven placement (kept)
     - 276
     - 0
   * - The same, routability target 0.9
     - 340
     - 0
   * - The same, fetch table cells padded by one site
     - 298
     - 0

The 276 remaining edges lie in columns under the M7 straps, whose via stacks
from the rails take tracks on M3 to M6, over the fetch unit's candidate
table south-east of the reference SRAMs. None is short of free tracks, and
detailed routing ends with 0 markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup +47.5 ps (func and mbist, SS), hold +1.3 ps (FF), shift
       setup +4.375 ns; TNS 0 in every mode and corner
   * - clocks
     - core_clk latency 324.6 ps at SS, skew 30.7 ps, port skew 20.8 ps
   * - power, ir
     - 163.75 mW, of which 115.6 mW in the macros (each tile at the
       9.485 mW of its own run, and the SRAMs); VDD 1.61%, VSS 0.91% (limit
       1.9%)
   * - routing
     - 0 router markers, 796,851 um of signal wire
   * - structure
     - FAIL: ARADDR[3:0] and ARLEN[7:2] are constant and RLAST is unread,
       as the interface specifies, and were not listed under ``[[allow]]``
   * - drc
     - FAIL: M9 straps wider than the deck's 2 um (8), V6 spacing in the via
       stacks from the rails to the M7 straps (76,632), and the GDS wires
       below
   * - lvs
     - FAIL: 16,416 shapes of the power grid's M4 to M5 vias over the SRAMs
       missing from the GDS. The GDS merge read a via named
       ``VIA45_1_2_58_58`` as a 1 by 2 array of the technology's ``VIA45``
       and dropped the shapes that the DEF gives it
   * - placement, macros
     - Open on their 'tool:' rows: the checks judge each tile by its box
   * - size, goals
     - Open on their rows: 87,701 cells against 54,000; 126 cycles a
       segment against 124 stated at a band width of 32
   * - mutants, coverage
     - 29 of 30 (96.7%) and 16 of 20 control mutants; lines 99.2%,
       branches 97.0%

Fixes for the next run: the allowances with their reasons, five M9 straps
of 1.92 um side by side under each bump column, a cut pitch of 0.078 um on
the rails' via stacks, and generated via names renamed before the GDS merge.
