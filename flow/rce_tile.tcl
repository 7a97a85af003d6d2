# Scoring tile layout settings

# Floorplan
# The tile is two bump pitches tall. Its notch, a quarter of the width by
# 20 um, sits at the south-west corner in R0, which faces the spine.
set die_height 80.0
set notch_width_share 0.25
set notch_height 20.0
set core_margin 0.54
set target_utilization 0.58
# The routed tile held 2.67% more cell and tap area than its scan netlist
# (2,921 against 2,846 um2, run R011), so the width takes back only that.
set growth_reserve 0.0267
# The width is a multiple of 0.432 um, the common grid of the sites and the
# M5 pins, so that the top's channels need no rounding beyond 8.2 um. It
# takes the step nearest the target, which keeps utilization within 0.2
# points of it.
set width_grid 0.432
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_edge bottom
set pin_layers {M4 M5}

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m6_strap_pitch 5.4
set m3_strap_width 0.09
set m5_strap_width 0.12
set m6_strap_width 0.288
set pin_layer M6

# Placement
set place_density 0.62
set routing_layers M2-M6
set ideal_clock_slew 30

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, because the
# kit's default clock wire is nearly three times as resistive.
set port_buffer BUFx2_ASAP7_75t_L
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_max_skew 20
set hold_margin 10
set setup_margin 0

# Routing
set routing_adjustment 0.25

# Fill
# Each threshold voltage needs its own fillers, because the placer fills a
# gap beside an SLVT cell with SLVT fill.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
