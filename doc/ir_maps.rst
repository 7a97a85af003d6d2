IR drop maps
============

Each map shows the static drop at every cell pin of a level at the peak load,
from the IR check of the sign-off. make ir-maps writes this page with
flow/ir_map.py, so do not edit it.

.. figure:: images/rce_tile_ir_VDD.png

   Tile, VDD, run R011: static drop at each pin at 9.83 mW, the power of the
   bench run test=peak over 13743 ns from peak_from_ns to peak_to_ns. White is
   no drop and red is the level's 0.5% share. The worst drop is 0.97 mV (0.14%
   of 700 mV), ringed, at the clock tree buffer clkbuf_3_7__f_core_clk
   (BUFx12_ASAP7_75t_L), at (59.13, 18.09) um.

.. figure:: images/rce_tile_ir_VSS.png

   Tile, VSS, run R011: static drop at each pin at 9.83 mW, the power of the
   bench run test=peak over 13743 ns from peak_from_ns to peak_to_ns. White is
   no drop and red is the level's 0.5% share. The worst drop is 0.92 mV (0.13%
   of 700 mV), ringed, at the clock tree buffer clkbuf_3_3__f_core_clk
   (BUFx12_ASAP7_75t_L), at (31.97, 45.90) um.

.. figure:: images/rce_top_ir_VDD.png

   Top, VDD, run R011: static drop at each pin at 167.42 mW, the power of the
   bench run +test=peak over 13743 ns from peak_from_ns to peak_to_ns. White is
   no drop and red is the level's 1.9% share. The worst drop is 12.52 mV (1.79%
   of 700 mV), ringed, at the buffer rebuffer1987 (BUFx3_ASAP7_75t_SL), outside
   every macro, at (294.08, 129.41) um, 31.5 um from the nearest VDD feed
   point. This is an estimate, because the power includes the SRAMs' assumed
   power.

.. figure:: images/rce_top_ir_VSS.png

   Top, VSS, run R011: static drop at each pin at 167.42 mW, the power of the
   bench run +test=peak over 13743 ns from peak_from_ns to peak_to_ns. White is
   no drop and red is the level's 1.9% share. The worst drop is 6.92 mV (0.99%
   of 700 mV), ringed, at the inverter _090720_ (INVx1_ASAP7_75t_L), outside
   every macro, at (1.59, 95.66) um, 49.0 um from the nearest VSS feed point.
   This is an estimate, because the power includes the SRAMs' assumed power.

