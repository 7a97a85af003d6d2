# Layout tool hooks
# The layout scripts call these where laypnr needs commands or options of its
# own, so that the scripts keep to OpenROAD's.

# Options of clock_tree_synthesis
# The tree builder spends skew on slack unless -max_skew bounds it.
proc hook_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Settings for repair
# Setup repair goes on closing the ends within reach where a few cannot meet.
# Repair also buffers nets into and over the tiles against crosstalk, which no
# limit of the sign-off asks for: at the top that took 30,000 buffers and
# crowded the spine, so those cures are turned off.
proc hook_repair_settings {} {
  set_opt_config -close_reachable 1
  set_signoff_parts -noise_cures 0
}

# Options of hold repair on the extracted wires
# Where a longer path would break setup, hold repair aims at 0 alone, and
# extraction after routing moves such an end by a picosecond or two. These
# ends are aimed past the margin as well. Only the ends that miss the margin
# are repaired: hold repair otherwise also pads ends that meet it, which on
# the routed tile took 239 buffers where 4 ends missed.
proc hook_hold_options {margin} {
  return [list -hold_beyond $margin -hold_missed_only]
}

# Extract the routed wires for the timer
proc hook_extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Return the count of opens, dead ends and rings in the wiring
proc hook_wiring_faults {} {
  return [check_wiring]
}
