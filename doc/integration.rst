Integration notes
=================

Chapala-RCE is delivered as one hardened block, ``rce_top``, that contains
eight copies of the hardened tile ``rce_tile`` and seven SRAM macros. You
place it as a macro, connect its clocks, resets, streams, AXI4 master, TAP
and scan ports, and feed its supply from the bumps above it. This page lists
what you need for that. The ports and registers are specified in
``interface.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 1.1 GHz (0.909 ns)
     - Asynchronous to the others
   * - ``fabric_clk``
     - 800 MHz (1.25 ns)
     - Asynchronous to the others; the AXI4 master's clock
   * - ``tck``
     - 25 MHz (40 ns)
     - Asynchronous to the others

Each clock drives its own tree inside the block. The port budgets count
from the mean clock arrival at the port registers, so you balance the
block's clock pins against your own registers at that mean, which the
block's timing views give. In scan shift, ``core_clk`` and ``fabric_clk``
run at 100 MHz.

Resets
------

``core_rst_n``, ``fabric_rst_n`` and ``trst_n`` are asynchronous, active-low
inputs. Hold each for at least its minimum length in ``interface.rst`` with
the clocks running. You may assert them in any order and at any time. Before
you release ``fabric_rst_n``, flush every read that this master issued from
the interconnect and the memory, for example by resetting them together
with the block. Otherwise data of reads issued before the reset can be
taken for the answers to the reads issued again after it.

Test access
-----------

``test_mode`` = 1 bypasses the reset synchronizers, so that scan controls
every reset. ``scan_en`` = 1 shifts the 188 chains: chains 0 to 95 are the
tiles' (tile ``t`` owns chains ``12t`` to ``12t + 11``), chains 96 to 179 the
top's core domain and chains 180 to 187 its fabric domain. No chain holds
more than 400 flops. The TAP's and the reset synchronizers' flops are not on
chains. The TAP has no boundary-scan register: the chip's pad ring holds it.
Memory BIST is run through the TAP's MBIST_CTRL and MBIST_STATUS registers
while the engine is idle.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. It is fed
from M9 bumps at a 40 um pitch that alternate between VDD and VSS by column.
The block's own grid uses M7 to M9 above its tiles and spine. The static
drop limit is 3% per rail at 1.25 times peak power, and the block uses all
of it: 0.5% inside each tile and 1.9% from the bumps to the tiles' pins and
the top's cells, at peak power. Leave the bump pattern and pitch as they are
over the block.

Abstracts and views
-------------------

``make top`` writes the block's hand-off files. They are listed in the
table below, and the tile's own sit beside them for a flat analysis.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``rce_top``)
     - Tile (``rce_tile``)
   * - GDS
     - ``build/rce_top/8_finish.gds``
     - ``build/rce_tile/8_finish.gds``
   * - LEF abstract
     - ``build/rce_top/handoff/rce_top.lef``
     - ``build/rce_top/views/rce_tile.lef``
   * - Liberty, SS, TT and FF, each written in a session of its own
     - ``build/rce_top/handoff/rce_top_{ss,tt,ff}.lib``
     - ``build/rce_top/views/rce_tile_{ss,tt,ff}.lib``
   * - Netlist and SPEF
     - ``build/rce_top/8_finish.v``, ``.spef``
     - ``build/rce_tile/8_finish.v``, ``.spef``
   * - SDC by mode
     - ``constraints/rce_top_{func,shift,mbist}.sdc``
     - ``constraints/rce_tile_{func,shift}.sdc``

The sign-off writes each level's SPEF for each corner under
``build/signoff/NAME/parasitics/``. The tile's LEF describes
its L shape with OVERLAP obstructions, so that the top's cells may sit in
its notch. ASAP7's technology LEF has no OVERLAP layer, so the flow adds one
in a run-time copy, and you need the same addition to read the tile's LEF.
Figures that rest on the SRAMs' typical-only Liberty are estimates.
