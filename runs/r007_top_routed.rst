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

Global routing leaves 3,611 gcell edges over their derated capacity, all
within the free tracks, in the spine west of reference SRAM 0 and near the
north traceback SRAMs, where placement density is 90 to 99%. Detailed
routing ends with 0 markers and 0 wiring faults.

Every setup miss at SS goes through a scan port: in func and mbist the
scan ports are timed against both clocks under the core/fabric crossing
bound, which after the tree leaves about 20 ps for them. The tree itself is
balanced against the tiles' latency (tile clock pins at 216 to 237 ps at
SS) and the SRAMs hang on the register tree. The scan port constraints
need a shift-only budget, or a bound to their own domain alone.

The commit of this record could hang an SRAM on a gated branch of the
tree, and its final netlist failed the sign-off's workload with 42 misses;
the next commit hangs the SRAM clock pins on ungated leaves only, after
which the workload passes.

The sign-off's timing and layout groups were run on the final DEF of the
fixed flow: setup fails only through the scan ports (-167.5 ps at SS);
hold +2.5 ps; clocks, electrical, sdc, constrained, exceptions, parasitics,
routing, grid, power (163.7 mW) and crossings pass. IR drop on VDD is
2.25% against the top's 1.9% share, since power is 164 mW against the
112 mW the grid was sized for. The placement check fails on 8 taps at the
ends of notch rows and the macros check on the notch cells against the
tiles' full boxes; both come from the notch floorplan.
