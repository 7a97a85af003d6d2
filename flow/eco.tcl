# ECO on the routed wires

source flow/load.tcl
source flow/eco_figures.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set ::clock_tree_built 1

# Margins
# Setup is timed here on the extracted wires, which sign-off read 74 ps
# better in run R006, so it needs no margin. Hold keeps the 10 ps of the
# clock tree and routing stages, which sign-off matched within 0.1 ps in
# that run. The margin covers the 4 to 6 ps by which hold inside a block
# can read worse in the top's flat timing than in the block alone.
set eco_setup_margin 0
set eco_hold_margin 10
set eco_rounds 3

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

# Extract the routed wires, and read the constraints behind the tree
# The port delays follow the registers' mean clock arrival, which the repair
# moves, so the SDC is read again after each extraction.
proc time_extracted {} {
  hook_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Legalize only the cells that the repair added, resized or moved
# Every other placed cell is locked, so that its routed wires stay.
proc legalize_changed {block states} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name] &&
        [dict get $states $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[dict get $states [$inst getName]] ne [cell_state $inst]} {
      incr moved
    }
  }
  puts "locked cells moved by legalization: $moved of [llength $locked]"
}

# Time the routed tile
time_extracted
set before [timing_figures $eco_setup_margin $eco_hold_margin]
print_figures "before the ECO:" $before
set start [cell_states $block]

# Repair and route again in rounds
# Only the changed nets are routed again. Routing the new buffers moves a
# few ends again, so a round follows while anything misses.
set drc_report $reports/7_1_eco_drc.rpt
file delete -force $drc_report
set figures $before
set rounds 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set kinds [misses $figures]
  if {[llength $kinds] == 0} {
    break
  }
  puts "ECO round $round repairs: [join $kinds {, }]"
  incr rounds
  set states [cell_states $block]
  global_route -start_incremental
  if {"limits" in $kinds} {
    repair_design
  }
  if {"setup" in $kinds} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {"hold" in $kinds} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hook_hold_options $eco_hold_margin]
  }
  legalize_changed $block $states
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed $::env(SEED) -verbose 1
  time_extracted
  set figures [timing_figures $eco_setup_margin $eco_hold_margin]
  print_figures "after ECO round $round:" $figures
}
write_eco_summary $reports/7_1_eco_changes.txt $rounds $start [cell_states $block] $before $figures \
  $eco_setup_margin $eco_hold_margin

# Count the router's markers and the wiring faults
set markers [count_markers $drc_report]
set faults [hook_wiring_faults]
puts "router markers after the ECO: $markers, wiring faults: $faults"

# Save, then stop on markers or faults
write_db $build/7_1_eco.odb
write_def $build/7_1_eco.def
if {$markers > 0 || $faults > 0} {
  error "the ECO left $markers markers and $faults wiring faults, listed in $drc_report and above"
}

set stage 7_1_eco
source flow/stage_report.tcl
