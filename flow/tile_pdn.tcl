# Tile power grid

source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The budget is 0.5% of 0.7 V (3.5 mV) at the typical corner, fed from the
# M6 pins, in a tile where nearly every flop toggles each cycle. M3 and M5
# straps alternate every 2.7 um so that no rail runs far to a via stack, and
# M6 straps cross them every 2.7 um because the stacks from M3 and M5 to M6
# carry most of the drop. With every net of the placed tile toggling once a
# cycle (29 mW), the worst drop was 2.3 mV, against 3.1 mV with M6 every
# 5.4 um and 5.2 mV without the M3 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M3 -width $m3_strap_width -spacing 0.054 -pitch $strap_pitch \
  -offset [expr {0.3 + $strap_pitch / 2}]
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M3 M6}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
