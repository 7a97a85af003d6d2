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

``make handoff`` writes the hand-off files of both levels into
``build/handoff/``, one folder a level, and lists them in
``build/handoff/MANIFEST.csv``. Give the run's name as ``RUN=R0NN``: the
manifest records for each file its size, its SHA-256, the commit that made
it, whether the tree held changes, and the run.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``rce_top/``)
     - Tile (``rce_tile/``)
   * - GDS, the top's with the tile's layout inside
     - ``rce_top.gds``
     - ``rce_tile.gds``
   * - LEF abstract
     - ``rce_top.lef``
     - ``rce_tile.lef``
   * - Liberty, SS, TT and FF, each written in a session of its own
     - ``rce_top_{ss,tt,ff}.lib``
     - ``rce_tile_{ss,tt,ff}.lib``
   * - Netlist without fill, taps and supplies
     - ``rce_top.v``
     - ``rce_tile.v``
   * - Netlist with every cell and the supply pins
     - ``rce_top.pg.v``
     - ``rce_tile.pg.v``
   * - SPEF by corner
     - ``rce_top_{ss,tt,ff}.spef``
     - ``rce_tile_{ss,tt,ff}.spef``
   * - SDC by mode and corner
     - ``rce_top_{func,shift,mbist}_{ss,tt,ff}.sdc``
     - ``rce_tile_{func,shift}_{ss,tt,ff}.sdc``

The top's abstract has one M9 port a bump on VDD and VSS, made of the
three straps under each 16 um pad, and its signal pins on M3, M4, M5 and
M7. The tile's LEF describes its L shape with OVERLAP obstructions, so
that the top's cells may sit in its notch. ASAP7's technology LEF has no
OVERLAP layer, so the flow adds one in a run-time copy, and you need the
same addition to read the tile's LEF.

ASAP7 has one set of extraction rules, so the three SPEFs of a level hold
the same parasitics. The vias take the kit's resistances, as in the
sign-off.

Each SDC holds the mode's constraints with every value written out, and
sources no other file. The port delays count from a register near the
mean clock arrival at that corner, so read the SDC of the corner that you
time, with that corner's SPEF. In scan shift the top's SDC declares the
test enables of its clock gates don't-care (``set_logic_dc``), because
OpenSTA passes no rising edge through a gate whose test enable is held at
1, and the registers behind the gates would go untimed. Read back with the
netlist and SPEF, each SDC gives the sign-off's worst setup and hold slack
to within 1 ps, and ``make handoff`` fails otherwise.

Figures that rest on the SRAMs' typical-only Liberty are estimates.
