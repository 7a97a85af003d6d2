Runs
====

Each row is one run of the flow or the bench. Times are at SS for setup and
at FF for hold, in ps, on core_clk unless a clock is named. Overflow and
DRC are counts after global and detailed routing, which no run has reached
yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - R001
     - aeda142
     - tile
     - synthesis at widths 24, 32, 36
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,681 / 2,263 / 2,559 um2 of cells
   * - R002
     - aeda142
     - tile, width 32
     - placement
     - +108.3
     - 0
     - -15.1 (no repair yet)
     - n/a
     - n/a
     - 62.64 x 80 um, 54.2% used
   * - R003
     - 470aea0
     - tile, width 36
     - placement
     - +95.3
     - 0
     - -15.1 (no repair yet)
     - n/a
     - n/a
     - 72.144 x 80 um, 53.2% used
   * - R004
     - 470aea0
     - top, width 36
     - placement
     - +51.2 (fabric_clk +261.0)
     - 0
     - -10.9 (no repair yet)
     - n/a
     - n/a
     - 313.2 x 256.1 um, 18,230 um2 of top cells
   * - R005
     - 470aea0
     - top bench
     - 12 runs in the simulator, all passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - segment_cycles 126
   * - R006
     - 2578213
     - tile, width 36
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +174.5
     - 0
     - +9.7
     - 0
     - 0
     - 5,771.5 um2 die, 2,900 um2 of cells
   * - R007
     - b7c31e6
     - top, width 36
     - routed and GDS, first pass; sign-off not run
     - -139.0 (fabric_clk -127.2)
     - -10,991
     - +3.3
     - 0 after repair
     - 0
     - 313.2 x 256.1 um, 19,962 um2 of top cells
