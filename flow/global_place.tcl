# First global placement

source flow/load.tcl

# Place the cells without the pull of the pins, for stitching by location
global_placement -skip_io -density $place_density -random_seed $::env(SEED)

write_db $build/5_1_global.odb
