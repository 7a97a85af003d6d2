# Global and detailed routing

source flow/load.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Read the constraints behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Count the markers in a router's report
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route globally
# The router accepts overflow beyond the adjusted capacity where tracks are
# still free (GRT-9010), so the gcells in its congestion report are counted
# here. It writes that report only when some gcell overflows.
set congestion_report $reports/7_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflow [count_markers $congestion_report]
puts "overflowing gcell edges after global routing: $overflow"
if {$overflow > 0} {
  error "global routing left $overflow overflowing gcell edges, listed in $congestion_report"
}

# Repair on the global routes, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete -force $congestion_report
global_route -end_incremental
set overflow [count_markers $congestion_report]
puts "overflowing gcell edges after repair: $overflow"
if {$overflow > 0} {
  error "global routing after repair left $overflow overflowing gcell edges, listed in $congestion_report"
}
estimate_parasitics -global_routing

# Check antennas on the global routes
# ASAP7's technology LEF has no antenna rules, so nothing is found and the
# kit has no diode cell for repair_antennas.
puts "antenna violations on the global routes: [check_antennas]"

# Route in detail
set drc_report $reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(SEED) -verbose 1

# Count the router's markers and the wiring faults
set markers [count_markers $drc_report]
set faults [hook_wiring_faults]
puts "router markers after detailed routing: $markers, wiring faults: $faults"

# Save before extraction, which drops the router's patches
write_db $build/7_route.odb
if {$markers > 0 || $faults > 0} {
  error "routing left $markers markers and $faults wiring faults, listed in $drc_report and above"
}

# Time the extracted wires
hook_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set stage 7_route
source flow/stage_report.tcl
