# Placement

source flow/load.tcl

# Pins again, now that the cells have places
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Global placement
# Give the ideal clock a slew like that of the tree to come, because the
# flops' clock-to-output times depend on it.
set_clock_transition $ideal_clock_slew [all_clocks]
global_placement -timing_driven -density $place_density -random_seed $::env(SEED)

# Slew, load and fanout repair, which also builds the scan_en tree
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement -random_seed $::env(SEED)

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

source flow/place_report.tcl
