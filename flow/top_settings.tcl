# Top layout settings

# Floorplan
# Two rows of four tiles about the spine. The south row is the north row
# mirrored about the x axis, so both face the spine with their notch and pins.
set tile_pattern {^u_tile([0-9]+)$}
set tiles_per_row 4
set channel_width 8.0
set channel_width_max 10.0
set spine_height 60.0
# The top's cells may fill at most this share of the spine's and notches' rows.
# The clock tree, repair and hold buffers add about 10 points after
# placement. Sized at 65%, the spine overflowed 2,671 gcell edges around the
# reference SRAMs at global routing.
set spine_utilization_max 0.58
# The specification's goal for the die area
set die_area_max 80500.0
set edge_margin 0.54
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# Row pieces beside a macro narrower than this get no tap, so none are kept.
set row_min_width 14.0

# SRAMs
# Found by master name, in data-flow order from west to east. Within a use,
# instances are taken in name order, the first half serving the north group.
set pending_master fakeram7_64x256
set reference_master fakeram_256x64
set traceback_master fakeram7_256x32
set sram_halo 1.0
# Room at the west and east ends for the stream port registers
set end_zone 20.0
# Placement blockage at each notch's mouth, the notch's spine-side east
# corner: extent west and east of the corner, and depth into the spine
set notch_mouth {6.0 6.0 6.0}
# Band along each tile's pin edge, east of its notch's mouth, where the cells
# are held to a lower density: its depth into the spine, and the density in
# percent
set pin_band {3.0 45}
# Band along the reference SRAMs' north and south edges where the cells are
# held to a lower density: its extent beyond the pair's west and east ends,
# its height, and the density in percent
set reference_band {8.0 8.0 40}

# Pins
# The edges' pins use the layers that the tiles leave free next to them:
# every vertical layer in the channels, M7 over the tiles.
set edge_hor_layers {M4}
set edge_ver_layers {M3 M5 M7}
set west_ports {s_axis_*}
set east_ports {m_axis_*}
set tap_ports {tck tms tdi trst_n tdo}
set north_clock_ports {core_clk core_rst_n fabric_clk fabric_rst_n}
# The AXI4 master's pins stand over the channel east of the centre, next to
# the R FIFO. Over the centre channel, the 128 read data bits ran along the
# spine's north edge past the notch and pins of tile 2, and global routing
# overflowed there (run R024).
set axi_ports {m_axi_*}

# Power grid
# Bumps are M9 pads on a 40 um grid, in columns of one net each. The budget
# is 1.9% of 0.7 V (13.3 mV) at the typical corner with 1.5 W/mm2 over the
# die. On the placed top (112 mW) the worst drop was 4.3 mV on VDD and 6.9 mV
# on VSS, at the spine's east end, which lies farthest from a VSS column.
# With M8 straps every 10 um it was 6.9 and 11.1 mV. M7 straps must stay
# closer than the narrowest SRAM (8.36 um), or it is left unconnected.
set bump_pitch 40.0
# The seven columns are shifted east of the centre, so that VSS, which has
# one column fewer than VDD, stands a little nearer the spine's east end.
# At 5.5 um the VSS drop was 13.36 mV at the west end, 72 um beyond its
# first column, and 11.61 mV at the east end, 61 um beyond its last (run
# R048). At 1.5 um, with 1,568 more flops in the spine, it was 12.59 mV at
# the west end and 13.39 mV at the east end (run R052), and the flow's
# estimate moves each end by about 0.35 mV a micron of shift.
set bump_shift 2.75
set bump_size 16.0
set supply_mv 700.0
set drop_budget_pct 1.9
set power_density 1.5
set rail_width 0.018
set m7_strap {width 0.544 pitch 5.12 spacing 2.016 offset 1.0}
# Long M8 straps of 1 um or wider need 1 um to the next one, and the deck
# allows M8 no wider than 2 um. The M8 straps carry the current of the
# spine's ends to the outermost VSS columns, 72 um from the west end and
# 61 um from the east end. At 1.6 um on a 5.2 um pitch, with the
# realigner's 16-word queues, the sign-off's VSS drop was 1.961% at the
# west end; at 2 um on a 6 um pitch, 62% to 67% of the height in M8, the
# flow's own estimate with the sign-off's power fell by 4.5% (run R043).
set m8_strap {width 2.0 pitch 6.0 spacing 1.0 offset 2.0}
# Each bump column has three M9 straps under its 16 um pads, so that a bump
# feeds them over most of its width. The deck allows M9 no wider than 2 um,
# and the grid builder drops a strap set 3 um from its neighbour.
set m9_strap_width 1.92
set m9_straps 3
set m9_strap_pitch 6.0
# Rails join the M7 straps at one crossing in this many, in a diagonal
# pattern, so that each rail is fed every that many strap pitches.
set rail_stack_period 3
# Beyond the outermost column of its net by more than this, a rail keeps
# every stack. With the columns at a 1.5 um shift, the flow's estimate of
# the VSS drop 12 to 32 um east of the last VSS column was 11.64 mV at
# 26 um and 7.94 mV at 20 um (run R048).
set rail_stack_period_far 1
set rail_stack_far 20.0
# A stack's cut arrays are at most this many cuts wide. Its pads on M3 and
# M5 run across their tracks, and at the M7 strap's full width each took
# ten to fourteen of them.
set rail_stack_columns 4
# Sheet resistance of each layer (ohm a square) and resistance of each cut
# (ohm) for the flow's IR estimate, which the kit's technology file leaves
# out. They are the values that the sign-off's IR step prints in its run.
set ir_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
set sram_m5_strap {width 0.12 pitch 2.7 spacing 0.072 offset 1.0}
set sram_m6_strap {width 0.288 pitch 2.7 spacing 0.096 offset 0.5}

# Placement
set place_density 0.62
set routing_layers M2-M7
set ideal_clock_slew 30
set core_chains 100
set fabric_chains 8
set max_chain 400
# A synchronizer's first stage never ends a chain. Synchronizer instances
# end in "sync", and their register is "chain".
set sync_first_pattern {sync\.chain\[0\]}

# Clock tree
# Clock wires are priced on M5, because the kit's default clock wire is
# nearly three times as resistive. The tree balances each tile's clock pin
# against the insertion delay that the tile's timing view gives for it.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_routing_layers M4-M7
set clock_max_skew 30
# Buffers of the upper levels stand up to 100 um apart, which takes a level
# off the core tree and about 40 ps off its insertion delay.
set clock_buffer_distance 100
set clock_ports {core_clk fabric_clk tck}
set port_buffer BUFx4_ASAP7_75t_L
set sram_pattern {fakeram*}
set sram_clock_pin clk
# Routing takes some picoseconds off the paths that the repair closes.
set setup_margin 10
set hold_margin 3

# Routing
set routing_adjustment 0.25
set route_repair_rounds 3

# Fill
# Each threshold voltage needs its own fillers, because the placer fills a
# gap beside an SLVT cell with SLVT fill.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
