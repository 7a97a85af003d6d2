R004 Top placed, and its size against the plan
==============================================

``make place-tile tile-views place-top ir-top THREADS=8`` at a band width of
36, on the RTL of commit ``022ab78`` with the constraints of this record's
commit.

The top's own logic synthesizes to 87,984 cells with 33,006 flops, where
the plan counted about 18,000 cells. The locked ceiling of 36,000 allows a
synthesized netlist of 54,000, so the sign-off's size check will fail. The
flops are mostly tables that the units keep in registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Largest part
   * - fetch
     - 9,880
     - candidate table (start, valid range) of 2 groups x 3 slots x 16
       candidates, 4,608; burst queue 2,080
   * - dispatch (2)
     - 7,144
     - reference shifters of 16 lanes, two engines a group
   * - traceback (2)
     - 5,656
     - forward cells, the query and the window held for the walk
   * - bridge
     - 2,729
     - R FIFO of 16 beats, 2,130
   * - input
     - 2,223
     - assembly and pending word registers, segment table
   * - minimizer
     - 2,020
     - window of 15 hashes and its minimum pipeline

The floorplan script therefore grows the spine past the plan's 60 um::

    Spine: the plan's 60.21 um (60.0 um, rounded to rows) holds 15985.7 um2 of rows, 111% full
    Warning: the plan's spine is too small for this netlist; spine grown to 96.12 um
    Die: 313.200 x 256.120 um (2 x 80.000 tiles + 96.12 spine)

The die is 313.2 x 256.1 um (80,217 um2), smaller than the plan's
464 x 220 um, because the tiles came out 72 um wide instead of 110.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells of the top's own after placement (flops)
     - 92,763 (33,006), 18,365 um2
   * - Setup WNS at SS, core_clk / fabric_clk / tck
     - +64.9 / +282.1 / +807.9 ps, TNS 0
   * - Hold WNS at FF, core_clk, ideal clocks, no repair
     - -14.5 ps, 106 ends
   * - Channels between tiles
     - 8.208 um
   * - Scan chains
     - 188, the longest 364 flops
   * - IR drop at TT, own estimate at 1.5 W/mm2
     - VDD 0.95%, VSS 0.64%, budget 1.9%

The notch stages sit in their notches, and the project's check holds every
other top cell outside the tiles' L outlines (``CHECK PASS
floorplan_targets/rce_top``). The layout tools treat a tile as its full box
when they place, legalize and build the grid, so the flow moves each tile 20
um away from the spine for those steps, places and fixes the notch stages,
and then puts the tile back. The sign-off's placement check reads the same
full box in its padding check, and is expected to report the notch cells.

The early sign-off of this database first failed its ``sdc`` check on the
SRAMs' early check derate (which helped hold by 10%), on the TDO output
delay of 0, and on the stream and AXI budgets in shift mode, which stayed at
their function values under a 10 ns clock. The constraints now derate the
SRAMs' checks late only, count TDO's delay from the falling edge, and keep
each port budget as a share of its period.
