# Top ECO on the routed wires

source flow/top_load.tcl
source flow/top_notch.tcl
source flow/eco_figures.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set ::clock_tree_built 1
hook_repair_settings

# Margins
# Setup is timed here on the extracted wires, and sign-off read it 5 ps
# better than the flow in run R010, so it needs no margin.
# Hold is aimed 5 ps past 0 at every corner. The ends that the flow held at
# 3.0 ps in run R010 read 0.5 ps at sign-off (FF), and at 5 ps the same
# layout read 1.9 ps, so sign-off reads up to 3.1 ps less than the flow.
set eco_setup_margin 0
set eco_hold_margin 5
set eco_rounds 3
set hold_pad_buffer BUFx2_ASAP7_75t_L

# Pad the ends that hold repair leaves
# Hold repair finds no room for the scan inputs of the notch stages, which a
# register beside the notch drives over a few nanometres of wire while the
# notch's clock comes 35 ps later. A buffer put before each pin that still
# misses the margin is legalized outside the fenced notch.
proc pad_hold_ends {margin buffer} {
  set padded {}
  foreach scene {ff ss} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$margin - 0.1}]] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $padded $name] || [catch {get_property $pin lib_pin_name}]} {
        continue
      }
      # A notch stage's register keeps its place, but takes the buffer
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      set held [expr {$inst ne "NULL" && $inst ne "" && [$inst isDoNotTouch]}]
      if {$held} {
        $inst setDoNotTouch 0
      }
      if {![catch {insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name hold_pad -net_name hold_pad}]} {
        dict set padded $name 1
      }
      if {$held} {
        $inst setDoNotTouch 1
      }
    }
  }
  puts "hold pads put before [dict size $padded] pins"
}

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
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

# Legalize only the cells that the repair added, resized or moved
# Every other placed cell is locked, so that its routed wires stay. The
# tiles stand aside, because the legalizer reads each as its whole box.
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
  set tiles [tiles_aside $block]
  detailed_placement
  tiles_back $tiles
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[dict get $states [$inst getName]] ne [cell_state $inst]} {
      incr moved
    }
  }
  puts "locked cells moved by legalization: $moved of [llength $locked]"
}

# Time the routed top
time_extracted
set before [timing_figures $eco_setup_margin $eco_hold_margin]
print_figures "before the ECO:" $before
set start [cell_states $block]

# Repair and route again in rounds
# The tool's own routed repair legalizes with the tiles as whole boxes and
# takes every round back, so each round is made here step by step, and only
# the changed nets are routed again. Routing the new buffers moves a few
# ends again, so a round follows while anything misses. Hold repair may
# lengthen paths that miss setup, because a scan port that misses the
# crossing bound into one domain would else keep its hold miss into the
# other.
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
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations {*}[hook_hold_options $eco_hold_margin]
    pad_hold_ends $eco_hold_margin $hold_pad_buffer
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
source flow/top_stage_report.tcl
