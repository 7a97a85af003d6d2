# Top power grid

source flow/top_load.tcl
source flow/top_bumps.tcl
source flow/top_notch.tcl

source flow/top_grid.tcl

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Bump list for the sign-off's power sources
# flow/top_bumps_toml.py turns it into the sign-off's [power] sources.
set listing [open $build/bumps.csv w]
puts $listing "net,layer,x_um,y_um"
foreach bump $bumps {
  lassign $bump x y net
  puts $listing [format "%s,M9,%.3f,%.3f" $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
puts "Bumps: [llength $bumps] written to $build/bumps.csv"

write_db $build/3_pdn.odb
