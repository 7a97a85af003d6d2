# Top global and detailed routing

source flow/top_load.tcl
source flow/top_notch.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Read the constraints behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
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

# Return 1 if a span along an edge keeps its clearance from every box that
# shares its extent across the edge
proc span_clear {boxes low high cross_low cross_high clearance along across} {
  foreach other $boxes {
    if {[lindex $other [lindex $across 0]] > $cross_high || [lindex $other [lindex $across 1]] < $cross_low} {
      continue
    }
    if {[lindex $other [lindex $along 0]] < $high + $clearance && [lindex $other [lindex $along 1]] > $low - $clearance} {
      return 0
    }
  }
  return 1
}

# Move edge pins off the supply straps
# The pins are placed before the grid, and some end under or beside an M7
# strap, where no wire can leave them. Each such pin moves along its edge to
# the nearest track that keeps one free track to every strap and pin.
proc pins_off_straps {block} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set die_area [$block getDieArea]
  set moved 0
  dict for {layer_name boxes} $pins {
    if {![dict exists $straps $layer_name]} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {2 * [$layer getPitch]}]
    # Along the edge: x for a vertical layer, y for a horizontal one
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set along {0 2}
      set across {1 3}
    } else {
      set tracks [$grid getGridY]
      set along {1 3}
      set across {0 2}
    }
    set blocked [dict get $straps $layer_name]
    set taken [lmap pin $boxes {lrange $pin 1 4}]
    foreach pin $boxes {
      set name [lindex $pin 0]
      set box [lrange $pin 1 4]
      set low [lindex $box [lindex $along 0]]
      set high [lindex $box [lindex $along 1]]
      set cross_low [lindex $box [lindex $across 0]]
      set cross_high [lindex $box [lindex $across 1]]
      if {[span_clear $blocked $low $high $cross_low $cross_high $clearance $along $across]} {
        continue
      }

      # Search the tracks outwards from the pin
      set others [lsearch -all -inline -not -exact $taken $box]
      set width [expr {$high - $low}]
      set centre [expr {($low + $high) / 2}]
      set start [lsearch -sorted -integer -bisect $tracks $centre]
      set found ""
      for {set step 0} {$step < [llength $tracks] && $found eq ""} {incr step} {
        foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
          if {$index < 0 || $index >= [llength $tracks]} {
            continue
          }
          set track [lindex $tracks $index]
          set new_low [expr {$track - $width / 2}]
          set new_high [expr {$new_low + $width}]
          if {[span_clear $blocked $new_low $new_high $cross_low $cross_high $clearance $along $across] &&
              [span_clear $others $new_low $new_high $cross_low $cross_high [$layer getPitch] $along $across]} {
            set found $track
            break
          }
        }
      }
      if {$found eq ""} {
        error "no free track for pin $name on $layer_name"
      }

      # Place the pin on the track found, keeping its shape
      # place_pin centres a pin on the database grid, so a pin of odd depth
      # would stand a unit beyond the die. Its depth is cut to an even count,
      # from the side away from the die's edge.
      set new_box $box
      lset new_box [lindex $along 0] [expr {$found - $width / 2}]
      lset new_box [lindex $along 1] [expr {$found - $width / 2 + $width}]
      set depth [expr {$cross_high - $cross_low}]
      set even [expr {$depth - $depth % 2}]
      set die_low [lindex [list [$die_area xMin] [$die_area yMin]] [expr {[lindex $across 0] == 1}]]
      if {$cross_low == $die_low} {
        lset new_box [lindex $across 1] [expr {$cross_low + $even}]
      } else {
        lset new_box [lindex $across 0] [expr {$cross_high - $even}]
      }
      lassign $new_box x0 y0 x1 y1
      place_pin -pin_name $name -layer $layer_name -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
      set taken [lreplace $taken [lsearch -exact $taken $box] [lsearch -exact $taken $box] $new_box]
      incr moved
    }
  }
  return $moved
}
puts "edge pins moved off the supply straps: [pins_off_straps $block]"

# Route globally
# The spine is full around the reference SRAMs, and the router leaves gcell
# edges there over the derated capacity, though within the free tracks. Those
# are counted and mapped, and detailed routing judges them. The router writes
# its congestion report only when some gcell overflows.
set congestion_report $reports/7_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
puts "overflowing gcell edges after global routing: [count_markers $congestion_report]"
if {[file exists $congestion_report]} {
  file copy -force $congestion_report $reports/7_route_congestion_first.rpt
}

# Map the overflow over the macros
set lef_options {}
foreach lef $::env(MACRO_LEFS) {
  lappend lef_options --lef $lef
}
puts [exec python3 flow/congestion_map.py --def $build/6_cts.def {*}$lef_options \
  --report $congestion_report --png $reports/7_route_congestion.png]

# Repair on the global routes
# Hold is repaired on the extracted wires alone, here and in the ECO stage.
# Repaired on the global routes as well, it took 9,100 buffers in all,
# against 5,700 so.
estimate_parasitics -global_routing
hook_repair_settings
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalize with the tiles aside, and route the changed nets again
set tiles [tiles_aside $block]
detailed_placement
tiles_back $tiles
file delete -force $congestion_report
global_route -end_incremental
puts "overflowing gcell edges after repair: [count_markers $congestion_report]"

# Route in detail
set drc_report $reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(SEED) -verbose 1

# Return the count of ends that miss a check at either corner
proc failing_ends {delay} {
  set count 0
  foreach scene {ss ff} {
    incr count [llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}

# Repair setup and hold on the extracted wires
# The legalizing in the tool's own routed repair checks the tiles as whole
# boxes and takes every round back, so each round is made here step by step
# with the tiles aside, and only the changed nets are routed again. Routing
# the new buffers moves a few ends again, so a round follows while hold
# fails. The SDC is read again after each extraction, because the port
# delays follow the registers' mean clock arrival, which the repair moves.
# Hold repair may lengthen a path past its setup margin. A hold miss fails at
# any clock rate, and the next round's setup repair takes up such a path.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  hook_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  set hold_ends [failing_ends min]
  puts "before repair round $round: [failing_ends max] setup and $hold_ends hold ends fail"
  if {$round > 1 && $hold_ends == 0} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations {*}[hook_hold_options $hold_margin]
  set tiles [tiles_aside $block]
  detailed_placement
  tiles_back $tiles
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed $::env(SEED) -verbose 1
}

# Count the router's markers and the wiring faults
set markers [count_markers $drc_report]
set faults [hook_wiring_faults]
puts "router markers after detailed routing: $markers, wiring faults: $faults"

# Save before extraction, which drops the router's patches
write_db $build/7_route.odb
write_def $build/7_route.def
if {$markers > 0 || $faults > 0} {
  error "routing left $markers markers and $faults wiring faults, listed in $drc_report and above"
}

# Time the extracted wires
hook_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set stage 7_route
source flow/top_stage_report.tcl
