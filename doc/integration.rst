Integration notes
=================

Chapala-RCE is delivered as one hardened block, ``rce_top``, that contains
eight copies of the hardened scoring tile ``rce_tile`` and seven SRAM
macros. You place it as a macro under the chip's bump array, feed its
supply from the bumps above it, connect its clocks, resets, streams, AXI4
read master, TAP and scan ports, and time it with its own timing views.
The ports, registers and protocols are specified in the Chapala-RCE
interface, and the reasons for the sizes and margins in the Chapala-RCE
plan.

Measured figures are those of run |RUN|, and the tile's those of run
|TILE_RUN|. Each layout figure is given with the formula and the layout
setting that produce it, so that you can follow it when the floorplan
changes. Top settings are in
``flow/top_settings.tcl``, tile settings in ``flow/rce_tile.tcl``.

Placing the block
-----------------

The block is a rectangle with two rows of four tiles about a horizontal
spine. The north row (tiles 0 to 3) stands in R0, and the south row (tiles
4 to 7) is the north row mirrored about the x axis, so that every tile
faces the spine with its pins and its notch. A tile is L-shaped, and its
notch, at the west end of its spine edge, holds the top's last dispatch
stage for that tile. The spine holds the top's logic and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Settings
     - Run |RUN|
   * - Tile width ``W``
     - (1 + reserve) x (cell area after the scan swap + taps) /
       (utilization x 75 um), rounded up to the width grid. The L shape's
       area is 80 ``W`` - (``W``/4) x 20 = 75 ``W`` um2
     - ``growth_reserve`` 0.10, ``target_utilization`` 0.58,
       ``width_grid`` 0.216 um (tile)
     - |TILE_W|
   * - Tile height
     - Two bump pitches
     - ``die_height`` 80 um (tile)
     - 80 um
   * - Notch
     - ``W/4`` by 20 um
     - ``notch_width_share`` 0.25, ``notch_height`` 20 um (tile)
     - |NOTCH_W| by 20 um
   * - Tile pitch ``P``
     - ``W`` + 8 um, rounded up to the least common multiple of the site
       width and the pitch of the tile's pin layer
     - ``channel_width`` 8.0 um, at most ``channel_width_max`` 10.0 um
     - |TILE_PITCH|
   * - Channel between tiles
     - ``P - W``
     -
     - |CHANNEL|
   * - Spine height ``S``
     - The larger of 60 um and the height whose rows hold the top's cells
       at 58% use, with the SRAMs and their halo taken out and the notch
       rows added, rounded up to the 0.27 um row, but no taller than keeps
       the die within its area goal. In run |RUN| the cells ask for
       134.46 um, so the spine keeps the goal's height with its rows
       68.6% used
     - ``spine_height`` 60.0 um, ``spine_utilization_max`` 0.58,
       ``die_area_max`` 80,500 um2, ``sram_halo`` 1.0 um,
       ``edge_margin`` 0.54 um
     - |SPINE_H|
   * - Die width
     - ``4W + 3(P - W)``
     -
     - |DIE_W|
   * - Die height
     - ``2 x 80 um + S``
     -
     - |DIE_H|
   * - Die area
     -
     -
     - |DIE_AREA|

Tile ``t`` stands at x = (t mod 4) x ``P``. The north row starts at
y = 80 um + ``S`` (|NORTH_Y|), and the south row at y = 0. All coordinates
on this page are in the block's own frame, with the die's lower left corner
at (0, 0).

The pins are placed by edge. On the north and south edges they lie in the
three channels between the tiles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Extent
     - Layers
   * - West
     - ``s_axis_*``
     - The spine, y = 80 um to 80 um + ``S`` (|SPINE_Y|)
     - M4
   * - East
     - ``m_axis_*``
     - The spine, as on the west edge
     - M4
   * - North
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - Channel between tiles 0 and 1, x = ``W`` to ``P`` (|TAP_X|)
     - M3, M5, M7
   * - North
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - Channel between tiles 1 and 2, x = ``P + W`` to ``2P``
       (|CLOCK_X|)
     - M3, M5, M7
   * - North
     - ``m_axi_*``
     - Channel between tiles 2 and 3, x = ``2P + W`` to ``3P``
       (|AXI_X|)
     - M3, M5, M7
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[*]``, ``scan_out[*]``
     - The three channels between the south tiles: each tile chain's pins
       in the channel nearest the tile pin that they reach, the top's core
       chains (96 to 195) in thirds from west to east, the fabric chains
       (196 to 203) between tiles 6 and 7, ``scan_en`` and
       ``test_mode`` between tiles 5 and 6
     - M3, M5, M7

Signals are routed on M7 and below. M8 and M9 carry only the supply, and
the block's abstract blocks every layer that the block uses over its whole
area, so route nothing of your own over it.

Bump map
--------

The block is fed from M9 bumps of 16 um (``bump_size``) on a 40 um grid
(``bump_pitch``). Columns alternate between VDD and VSS from the west,
starting with VDD, so that every M9 strap lies under pads of one net and
both tile rows see the same nets. The rows are centred on the die, so the
grid is symmetric about its horizontal centre line; the columns are
centred and then shifted east by ``bump_shift`` (2.75 um), so that VSS,
which has one column fewer, stands a little nearer the spine's east end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Run |RUN|
   * - Columns
     - floor((die width - 16 um) / 40 um) + 1
     - |BUMP_COLUMNS|
   * - Rows
     - floor((die height - 16 um) / 40 um) + 1
     - |BUMP_ROWS|
   * - Bumps
     - Columns x rows
     - |BUMPS|
   * - Centre of column ``c``
     - (die width - (columns - 1) x 40 um) / 2 + 2.75 um + 40 um x ``c``,
       VDD for even ``c``
     - |BUMP_X|
   * - Centre of row ``r``
     - (die height - (rows - 1) x 40 um) / 2 + 40 um x ``r``
     - |BUMP_Y|

The power grid stage (``make pdn-top``) writes the bump centres to
``build/rce_top/bumps.csv``, one bump a line with the columns ``net``,
``layer``, ``x_um`` and ``y_um``. Take your bump coordinates from that
file, and transform them with the block's placement.

The sign-off's supply sources in ``signoff/rce_top.toml`` are generated
from the same file by ``flow/top_bumps_toml.py``, which feeds each bump at
five points a quarter of the pad apart on each of the three M9 straps
under it, 15 points a bump (|SOURCE_POINTS| in all). Run it with
``--check signoff/rce_top.toml`` to confirm that the sign-off's sources
match the bump list. The sign-off's IR result holds only for this pattern
and pitch, so keep both over the block.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The layout
holds the straps under the bumps, and your bump pads land on them. The grid
is built from these layers, from the bumps down.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Settings
   * - M9
     - Three a bump column, 1.92 um wide and 6 um apart, centred under the
       column
     - ``m9_straps``, ``m9_strap_width``, ``m9_strap_pitch``
   * - M8
     - 2.0 um wide at a 6.0 um pitch, across the M9 straps
     - ``m8_strap``
   * - M7
     - 0.544 um wide at a 5.12 um pitch over the whole block, tiles
       included
     - ``m7_strap``
   * - M6
     - The tiles' supply pins, which the M7 straps cross, and straps over
       the SRAMs
     - ``sram_m6_strap``
   * - M5
     - Straps over the SRAMs, across their M4 supply stripes
     - ``sram_m5_strap``
   * - M1, M2
     - Rails in the spine and the notches, joined to the M7 straps by via
       stacks four cuts wide at one crossing in three, and at more of them
       at the rails' ends and beyond the outermost bump columns
     - ``rail_width``, ``rail_stack_columns``, ``rail_stack_period``

SRAMs are spread along the spine so that no pair of bump columns (one VDD
and one VSS, 80 um) feeds more than two of them.

The static drop limit is 3% per rail at 1.25 times peak power, which is
2.4% at the peak workload's power, where the sign-off measures. It is
shared between the levels. The drop is counted from the bumps, so the drop
in your package and in the bumps themselves is outside these shares.

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Measured
   * - Inside a tile, from its own pins, at peak power
     - 0.5%
     - VDD |IR_TILE_VDD|, VSS |IR_TILE_VSS| (run |TILE_RUN|)
   * - Top, from the bumps to the tiles' pins and the top's cells, at
       peak power
     - 1.9%
     - VDD |IR_TOP_VDD|, VSS |IR_TOP_VSS|
   * - Each tile placement, top and tile together, at 1.25 times peak
       power
     - 3%
     - |IR_PLACEMENT| at the worst placement. The top's worst drop
       anywhere plus the tile's own gives |IR_BOUND|

Peak power is |POWER_TOP| for the block with its tiles (|POWER_TILE| for
each tile) on the bench's peak workload.

Clocks
------

The three clocks are asynchronous to each other. Each enters at its own
port and drives its own tree inside the block, and no clock is generated
inside. The block crosses between them in synchronizers, so you need no
timing relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function and memory BIST
     - Scan shift
     - Setup / hold uncertainty
     - Mean insertion, skew (SS, run |RUN|)
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 100 MHz (10 ns)
     - 27 / 8 ps
     - |CORE_CLOCK|
   * - ``fabric_clk``
     - 800 MHz (1.25 ns), the AXI4 master's clock
     - 100 MHz (10 ns)
     - 38 / 8 ps
     - |FABRIC_CLOCK|
   * - ``tck``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - 38 / 8 ps
     - |TCK_CLOCK|

The block was closed with these uncertainties and with 5% early and late
derates on every cell and net (10% on the SRAMs).

Every port budget counts from the mean clock arrival at the block's
registers. For each clock the constraints take the mean, at each corner, of
the clock latency (midway between early and late) over the rising-edge
registers of that clock, leaving out macros, clock gates and dividers. The
register whose latency lies nearest that mean at every corner becomes the
reference pin of the port delays. Before the clock tree is built, the
reference is the ideal clock edge. If you balance your own registers at the
block's ports to the block's mean insertion, you have the full outside
budget below, and the block's timing views give you that insertion for each
corner.

Resets
------

The three resets are asynchronous and active low. Each is asserted
asynchronously, and its clocks must run while it is held. ``core_rst_n`` and
``fabric_rst_n`` are released synchronously in every domain that they
clear. ``trst_n`` clears the TAP directly and is released asynchronously,
as IEEE 1149.1 assumes, so hold ``tms`` at 1 while it rises. The minimum lengths and effects
are those of the Chapala-RCE interface, section "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Every segment in flight, the configurations and the output stream
   * - ``fabric_rst_n``
     - 32 ``fabric_clk`` cycles
     - The reads in flight on the AXI4 master, which are issued again
       after release
   * - ``trst_n``
     - One ``tck`` cycle
     - The TAP, to Test-Logic-Reset, and MBIST_CTRL, which stops a BIST run

You can assert the resets in any order and at any time, and the interface
sets no order for their release. The core and fabric sides restart together
once both are out of reset. There is one condition, on ``fabric_rst_n``.
Release it only once every read that this master issued before the reset
has been flushed from the interconnect and the memory, for example by
resetting them with the block. Otherwise data of the old reads is taken for
the answers to the reads issued again.

With ``test_mode`` at 1 the reset synchronizers are bypassed, and the reset
pins reach the flops directly, so that scan controls every reset.

Port timing
-----------

Every stream and AXI port is registered at the pin, so the path inside the
block is a pin, a buffer and a flop. The outside budget is the input or
output delay of the constraints, counted from the mean clock arrival of the
named clock. Every minimum delay is 0, so the block's hold checks assume
that your data changes no earlier than that mean arrival. The inside
figures are those of the Chapala-RCE plan, section "Timing budgets".

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - 480 ps
     - 402 ps
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``,
       ``m_axis_tlast``, ``m_axis_tvalid``
     - ``core_clk``
     - 455 ps
     - 427 ps
   * - ``m_axi_*``, inputs and outputs
     - ``fabric_clk``
     - 625 ps
     - 587 ps
   * - ``tms``, ``tdi``
     - ``tck``, rising edge
     - 20 ns (half a period)
     -
   * - ``tdo``
     - ``tck``, falling edge
     - 20 ns (half a period)
     -
   * - ``scan_in[195:0]``, ``scan_out[195:0]``
     - ``core_clk``
     - Half a period
     -
   * - ``scan_in[203:196]``, ``scan_out[203:196]``
     - ``fabric_clk``
     - Half a period
     -

In scan shift every stream and AXI budget keeps its share of the period
(480/909, 455/909 and 625/1250), and the scan ports have 5 ns of the 10 ns
period. ``tms`` and ``tdi`` are expected to change on the falling edge of
``tck``, and ``tdo`` changes on the falling edge.

``core_rst_n`` and ``fabric_rst_n`` are held inside the block to one
``core_clk`` period from the pin, and ``trst_n`` to half a ``tck`` period,
none of them with a hold check. ``scan_en`` and ``test_mode`` are held at
their mode's values and are not timed. The constraints drive every input
with a BUFx4_ASAP7_75t_L and load every output with 5 fF.

Hand-off views
--------------

``make handoff`` writes the block's hand-off and a manifest that lists its
files. Take the paths from the manifest.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block with the cells' and the tile's layouts merged.
       The SRAMs are empty cells of their LEF's size
   * - LEF abstract
     - The block's outline and pins. Every layer that the block uses is
       blocked over its whole area
   * - Liberty, SS, TT and FF
     - A timing model of the routed block at each corner, on extracted
       parasitics with propagated clocks, from the function mode's
       constraints without driving cells. The scan ports are modelled too
   * - Netlists
     - One with the physical cells (taps and fill) and the supply pins, and
       one without them
   * - SPEF
     - The block's parasitics, one file for each extraction corner
   * - SDC
     - One stand-alone file for each mode (``func``, ``shift``,
       ``mbist``)
   * - Manifest
     - The list of the hand-off's files

Each Liberty view is written in a session that holds only its own corner.
With several corners loaded, the fast view would get the slow corner's
clock-to-output, which hides hold misses above the block. The views are
written from constraints without driving cells, because a driving cell on a
clock port would be counted into every arc.

The committed constraints of each mode (``constraints/rce_top_func.sdc``,
``_shift.sdc`` and ``_mbist.sdc``) read a common file and the sign-off's
procedures for the mean clock arrival. The hand-off's stand-alone files
need neither.

For a flat analysis of the block with its tiles, the flow writes the tile's
abstract and views beside the top's (``make tile-views``, in
``build/rce_top/views/``). The tile's LEF describes its L shape with OVERLAP
obstructions, so that the top's cells may stand in its notch. ASAP7's
technology LEF has the OVERLAP layer only as a comment, so the flow reads a
copy with the layer enabled (``asap7_tech_1x_201209_overlap.lef`` in the
same folder), and you need the same copy to read the tile's LEF.
``make check-flat-timing`` times the top with the tiles' netlists and
parasitics.

Test access
-----------

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its reset
value is IDCODE, Capture-IR loads 0101, and codes not listed select BYPASS.
The block has no boundary-scan register, because the chip's pad ring holds
it.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x15CE0001, fixed in the block
   * - MBIST_CTRL
     - 1000
     - 8 bits, read and write. [0] run, [7:1] SRAM enable mask
   * - MBIST_STATUS
     - 1001
     - 16 bits, read only. [0] busy, [1] done, [2] pass, [9:3] fail of
       each SRAM, [15:10] 0
   * - BYPASS
     - 1111
     - 1 bit

Bit ``k + 1`` of the mask and bit ``k + 3`` of the status belong to SRAM
``k``.

.. list-table::
   :header-rows: 1

   * - SRAM ``k``
     - Use
   * - 0
     - Pending segments
   * - 1, 2
     - Reference windows of the north and the south lane group
   * - 3, 4
     - Traceback directions, north group
   * - 5, 6
     - Traceback directions, south group

The block drives ``tdo`` at all times, low outside Shift-IR and Shift-DR.
It has no TDO enable pin.

Modes
~~~~~

The constraints hold ``scan_en`` and ``test_mode`` at each mode's values.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Notes
   * - ``func``
     - 0
     - 0
     - 1.1 GHz, 800 MHz and 25 MHz
     - BIST idle
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` and ``fabric_clk`` at 100 MHz, ``tck`` at 25 MHz
     - Reset synchronizers bypassed
   * - ``mbist``
     - 0
     - 0
     - As in ``func``
     - BIST owns the SRAM ports. Its multiplexers are selected by a
       register, so the BIST paths are timed with the functional ones

Scan chains
~~~~~~~~~~~

Every flop is on a chain except the TAP's and the reset synchronizers'.
A chain stays within one clock domain, holds at most 400 flops and never
ends on a synchronizer's first stage. Clock gates take ``scan_en`` as their
test enable.

.. list-table::
   :header-rows: 1

   * - Ports
     - Owner
     - Clock
     - Chains
     - Longest (run |RUN|)
   * - ``12t`` to ``12t + 11``, for ``t`` = 0 to 7
     - Tile ``u_tile<t>``
     - ``core_clk``
     - 96 (12 a tile)
     - |TILE_CHAIN|
   * - 96 to 195
     - Top, core domain
     - ``core_clk``
     - 100
     - |TOP_CHAIN| (over the top's 108 chains)
   * - 196 to 203
     - Top, fabric domain
     - ``fabric_clk``
     - 8
     - |TOP_CHAIN| (over the top's 108 chains)

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are
stitched by location after global placement, from each flop's QN output to the
next flop's scan input, so the order of the flops and the polarity of each
chain are those of the final netlist. Within each clock the top's chains
take columns of flops from west to east, each the pins that stand furthest
west among those left.

Memory BIST
~~~~~~~~~~~

Memory BIST runs a March test on the enabled SRAMs in parallel at core
speed. Hold ``scan_en`` and ``test_mode`` at 0, run ``core_clk`` at
1.1 GHz and keep the core reset released.

#. Select MBIST_CTRL and write the SRAM mask in [7:1] with run set in [0].
   After a core reset, run must be seen at 0 before it is set, so that a
   level held through the reset starts nothing.
#. The run starts once no segment is in flight. While it runs,
   ``s_axis_tready`` is low.
#. Select MBIST_STATUS and read it until busy is 0 and done is 1. A run
   takes 2 x 256 x 14 = 7,168 ``core_clk`` cycles (about 6.5 us) after
   the engine is idle. The status crosses into the ``tck`` domain bit by
   bit and is captured only after it has held for two ``tck`` cycles.
#. Read pass, or the fail bits of the SRAMs that failed.
#. Write MBIST_CTRL with run at 0, or reset the TAP. The status holds
   until then, and clearing run returns the SRAMs to function.

Clearing run during a run stops it.

Known limits
------------

The sign-off of run |RUN| ends SIGNOFF OPEN. Every check passes except
two, which fail only on rows of ``signoff/pending``, so the block is not
signed off. Both rows start with 'tool:' because the sign-off's checks
judge each tile by its bounding box, not by its L outline. The pending
list also holds the top's global routing overflow (|GRT_OVERFLOW| over the
router's reserve, none over the free tracks), which no sign-off check
judges.

.. list-table::
   :header-rows: 1

   * - Row
     - What the sign-off reports
     - What stands in
   * - ``placement:legal``
     - Its padding check flags all eight tiles, and its overlap check,
       which reads the technology LEF without the OVERLAP layer, flags the
       tap at the end of each notch's last row (|PLACEMENT_FLAGS|)
     - The project's outline check (``flow/top_check_outline.py`` and
       ``checks/floorplan_targets.py --level rce_top``). Every notch
       stage lies in its own notch, and no other cell of the top lies
       inside a tile's L outline
   * - ``macros:overlap``
     - |MACRO_OVERLAPS| overlaps, all of them the top's notch cells
       (notch stages, taps and fill) inside a tile's box and outside its
       L outline
     - The same outline check

The block has these other limits:

- The kit's SRAMs have no layout, only LEF and Liberty. They are black
  boxes in the GDS and in LVS.
- The SRAMs' Liberty is typical only and is used at every corner with a
  10% derate. Every timing figure that rests on them is an estimate.
- SRAM power is assumed and not measured. The sign-off takes 4.0 mW for the
  pending SRAM, 3.0 mW for each reference SRAM and 2.0 mW for each
  traceback SRAM, and the power and IR figures include these estimates.
- The sign-off's DRC checks a sample of 168 of the die's 840 windows a
  run; |DRC_WINDOWS|.
- The hold margin is thin, |HOLD_WNS| at FF in the sign-off and +2.9 ps
  in the flat timing. Worst setup is |SETUP_WNS|.
- The top's VSS drop, |IR_TOP_VSS|, leaves |IR_VSS_MARGIN| of its 1.9%
  share, at the spine's east end. Keep the grid and the bump pattern as
  they are, and judge any change with the sign-off's IR check.
- No mode has ``test_mode`` at 1 with ``scan_en`` at 0, so scan capture
  with the reset synchronizers bypassed is not timed.

.. |RUN| replace:: R053
.. |TILE_RUN| replace:: R052
.. |TILE_W| replace:: 66.96 um
.. |NOTCH_W| replace:: 16.74 um
.. |TILE_PITCH| replace:: 75.168 um
.. |CHANNEL| replace:: 8.208 um
.. |SPINE_H| replace:: 115.02 um
.. |DIE_W| replace:: 292.464 um
.. |DIE_H| replace:: 275.02 um
.. |DIE_AREA| replace:: 80,433 um2
.. |NORTH_Y| replace:: 195.02 um
.. |SPINE_Y| replace:: 80 to 195.02 um
.. |TAP_X| replace:: 66.96 to 75.168 um
.. |CLOCK_X| replace:: 142.128 to 150.336 um
.. |AXI_X| replace:: 217.296 to 225.504 um
.. |BUMP_COLUMNS| replace:: 7
.. |BUMP_ROWS| replace:: 7
.. |BUMPS| replace:: 49, 28 VDD and 21 VSS
.. |BUMP_X| replace:: 28.982 to 268.982 um
.. |BUMP_Y| replace:: 17.51 to 257.51 um
.. |SOURCE_POINTS| replace:: 735
.. |IR_TILE_VDD| replace:: 0.161%
.. |IR_TILE_VSS| replace:: 0.169%
.. |IR_TOP_VDD| replace:: 1.371%
.. |IR_TOP_VSS| replace:: 1.866%
.. |IR_PLACEMENT| replace:: 1.45% (VSS, at u_tile0)
.. |IR_BOUND| replace:: 1.92% on VDD and 2.54% on VSS
.. |POWER_TOP| replace:: 167.46 mW
.. |POWER_TILE| replace:: 9.459 mW
.. |CORE_CLOCK| replace:: 344.6 ps, 38.5 ps
.. |FABRIC_CLOCK| replace:: 283.8 ps, 19.5 ps
.. |TCK_CLOCK| replace:: 194.9 ps, 8.0 ps
.. |TILE_CHAIN| replace:: 299 flops
.. |TOP_CHAIN| replace:: 388 flops
.. |PLACEMENT_FLAGS| replace:: 8 and 8
.. |MACRO_OVERLAPS| replace:: 77,974
.. |DRC_WINDOWS| replace:: the run's own draw on this layout covers 168 of them, with no marker in a judged rule
.. |HOLD_WNS| replace:: +3.2 ps
.. |SETUP_WNS| replace:: +86.4 ps
.. |GRT_OVERFLOW| replace:: 27 gcell edges, 23 after repair
.. |IR_VSS_MARGIN| replace:: 0.24 mV
