IR drop maps
============

Each map shows the static drop at every cell pin of a level at the peak load,
from the IR check of the sign-off. make ir-maps writes this page with
flow/ir_map.py, so do not edit it.

.. figure:: images/rce_tile_ir_VDD.png

   Tile, VDD, run R052: static drop at each pin at 9.46 mW, the power of the
   bench run test=workload over the whole run (7136 ns). White is no drop and
   red is the level's 0.5% share. The worst drop is 1.12 mV (0.16% of 700 mV),
   ringed, at the cell _26702_ (XOR2x2_ASAP7_75t_L), at (27.19, 51.57) um.

.. figure:: images/rce_tile_ir_VSS.png

   Tile, VSS, run R052: static drop at each pin at 9.46 mW, the power of the
   bench run test=workload over the whole run (7136 ns). White is no drop and
   red is the level's 0.5% share. The worst drop is 1.19 mV (0.17% of 700 mV),
   ringed, at the clock tree buffer clkbuf_3_2__f_core_clk
   (BUFx12_ASAP7_75t_L), at (27.11, 51.84) um.

.. figure:: images/rce_top_ir_VDD.png

   Top, VDD, run R053: static drop at each pin at 167.46 mW, the power of the
   bench run +test=peak over 13743 ns from peak_from_ns to peak_to_ns. White is
   no drop and red is the level's 1.9% share. The worst drop is 9.59 mV (1.37%
   of 700 mV), ringed, at the scan flip-flop
   u_dispatch1.engine\[0\].u_engine.lane\[0\].u_lane.shift\[58\]$_DFF_P_
   (SDFHx1_ASAP7_75t_L), outside every macro, at (229.37, 91.07) um, 33.7 um
   from the nearest VDD feed point. This is an estimate, because the power
   includes the SRAMs' assumed power.

.. figure:: images/rce_top_ir_VSS.png

   Top, VSS, run R053: static drop at each pin at 167.46 mW, the power of the
   bench run +test=peak over 13743 ns from peak_from_ns to peak_to_ns. White is
   no drop and red is the level's 1.9% share. The worst drop is 13.06 mV (1.87%
   of 700 mV), ringed, at the clock tree buffer clkbuf_leaf_302_core_clk
   (BUFx12_ASAP7_75t_L), outside every macro, at (273.51, 138.32) um, 38.5 um
   from the nearest VSS feed point. This is an estimate, because the power
   includes the SRAMs' assumed power.

