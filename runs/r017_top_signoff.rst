R017: sign-off of the top on the new outline
============================================

The top was rebuilt on the 66.96 um tile: die 292.464 x 274.75 um (80,354
um2, goal 80,500), spine 114.75 um, seven bump columns, the rails' via stacks
thinned to one in three (run R014), and the ECO stage on the routed
database. The full sign-off ends SIGNOFF FAIL, on static IR drop alone.

::

    FAIL  ir   drop/VDD: 1.9111 % (at most 1.9), 13.4 mV at _094962_ (91.152, 80.27)
               drop/VSS: 3.3039 % (at most 1.9), 23.1 mV at u_traceback1.u_forward.res_query[61]$_DFFE_PP_ (274.185, 134.54)
    figures: synth_cells=87730 die_area_um2=80354 cell_area_um2=19668 power_mw=164.44 setup_slack_ns=0.094409 hold_slack_ns=0.001842
    SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: ir; open: placement, macros

Cause of the IR miss
--------------------

The die's seven centred bump columns run VDD, VSS, ..., VDD, so VDD lies at
both ends of the spine, as the review asked, and VSS has one column fewer.
The east end of the spine, with the traceback logic, lies 48 um from the
nearest VSS column (226.2 um), and VSS drops 3.30% there. VDD reaches 1.91%
on the spine's south edge; the rail stacks thinned to one in three add
up to about 0.9 mV between a rail's feeds. The next layout needs a bump grid
that puts a column of each rail near both ends of the spine, for example
with the grid shifted by half a pitch and eight columns on a die of 296 um
or more, and the IR check again before routing.

Hold and the ECO
----------------

Without the route stage's repair rounds, hold repair on the routed top
found no room beside the notch stages' scan inputs, which a register beside
the notch drives while the notch's clock arrives 35 ps later, and stopped
at -3.8 ps at FF. The route stage repairs at 3 ps again, and the ECO puts a
buffer before each input still under 5 ps (4,441 cells): the flow reads
+5.1 ps at FF, the sign-off +1.8 ps at FF and +4.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - R010
     - R017
   * - Die
     - 313.2 x 266.65 um (83,515 um2)
     - 292.464 x 274.75 um (80,354 um2)
   * - Setup at SS, every mode
     - +72.8 ps
     - +94.4 ps (shift +4.4 ns)
   * - Hold at FF, SS
     - +0.5 ps, +8.0 ps
     - +1.8 ps, +4.5 ps
   * - Flat timing, both levels' parasitics
     - setup +72.3, hold +0.5 ps
     - setup +94.0, hold +1.7 ps (SS) and +1.8 ps (FF)
   * - Global routing, edges over the derated capacity
     - 308
     - 69
   * - DRC, LVS
     - 0 (173 of 864 windows), pass
     - 0 (168 of 840 windows), pass
   * - Power
     - 163.73 mW (sustained workload)
     - 164.44 mW (peak run, SRAM power assumed)
   * - IR drop VDD, VSS (1.9% share)
     - 1.77%, 0.97%
     - 1.91%, 3.30%
   * - Cells of the top's own, synthesized / placed
     - 87,701 / 107,253
     - 87,730 / 107,049

Also passing: the three planted faults (faults check, 494 s), memory BIST in
the gate-level runs of all three SRAM kinds, coverage 99.2% and 97.0%,
mutants 29 of 30 and 16 of 20, and the levels check against the tile's run
R016. The project's own checks on this layout pass: floorplan and scan
chains of both levels (188 chains, longest 364), SLVT 1.40% at the top and
0.65% overall, flat timing in every mode at SS and FF.

Not run on this layout: the scan shift and unknown-output simulations of
the routed netlists, the clock tree script, the IR check at each tile
placement (the top's IR failed), and `make handoff`.
