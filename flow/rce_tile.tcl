# Scoring tile layout settings

# Floorplan
# The tile is two bump pitches tall. Its notch, a quarter of the width by
# 20 um, sits at the south-west corner in R0, which faces the spine.
set die_height 80.0
set notch_width_share 0.25
set notch_height 20.0
set core_margin 0.54
set target_utilization 0.58
# Placement repair took 2% of the netlist's area in the first tile run, ahead
# of the 8% that the plan keeps for the clock tree and later repair.
set growth_reserve 0.10
set width_grid 0.216
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_edge bottom
set pin_layers {M4 M5}

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m6_strap_pitch 2.7
set m3_strap_width 0.09
set m5_strap_width 0.12
set m6_strap_width 0.288
set pin_layer M6

# Placement
set place_density 0.62
set routing_layers M2-M6
set ideal_clock_slew 30
