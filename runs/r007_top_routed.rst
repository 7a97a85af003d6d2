R007 Top through its clock tree, routing and GDS (first pass)
=============================================================

``make top THREADS=8`` on the flow of the commit that adds this record,
with the tile views of run R006. The top reached a routed database and a
merged GDS. The full sign-off of the top has not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells of the top's own (flops, clock buffers)
     - 111,960 (33,006, 2,055), 19,962 um2
   * - Setup WNS / TNS at SS, core_clk
     - -139.0 ps / -10,991 ps, 172 ends
   * - Setup WNS / TNS at SS, fabric_clk
     - -127.2 ps / -4,698 ps, 104 ends
   * - Setup at FF, every clock
     - met (core_clk +37.9 ps)
   * - Hold WNS at SS / FF, core_clk
     - +6.5 / +3.3 ps
   * - core_clk insertion at SS (mean, spread)
     - 324.4 ps, 43.8 ps over 30,581 registers
   * - Tile clock pins at SS
     - 188.3 to 203.3 ps
   * - SRAM clock pins at SS
     - 328.9 to 354.6 ps
   * - scan_en tree
     - 622 buffers in 22 levels
   * - Detailed routing
     - 0 markers, 0 wiring faults

Global routing left overflow on 2,617 gcell edges after repair in its
first attempt, and the incremental passes cleared it before detailed
routing. Setup at SS is missed by 139 ps on core_clk and 127 ps on
fabric_clk, well beyond the -45 ps of the placed top (R004): the tree's
core_clk skew of 173 ps at SS, with the tiles' own latency included, and
the SRAM clock pins landing 130 ps after the tile pins, take the margin
that placement had. The next run must balance the tree against the tiles'
latency and hang the SRAM clock pins on the register tree, as the
clock-tree notes of the sign-off describe, before any ECO.
