# Tile floorplan

source flow/load.tcl
source flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
  } elseif {[$master isSequential] && ![is_scan_flop [$master getName]]} {
    puts "Warning: [$inst getName] ([$master getName]) has no scan twin"
  }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "Netlist: %d cells, %.1f um2, %d flops to swap (+%.1f um2)" \
  [llength [$block getInsts]] $cell_area $flops $scan_growth]

# Remove the taps and endcaps of an earlier trial
proc remove_taps {block tap_cell} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      odb::dbInst_destroy $inst
    }
  }
}

# Make the rows, cut them out of the notch and place the taps
proc make_floorplan {width} {
  global die_height core_margin notch_width_share notch_height tap_cell tap_distance dbu block
  set core_top [expr {$die_height - $core_margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] $core_top]

  # Rows that reach into the notch start one margin east of it
  set notch_right [expr {round($notch_width_share * $width * $dbu)}]
  set notch_top [expr {round($notch_height * $dbu)}]
  set margin [expr {round($core_margin * $dbu)}]
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set x [lindex $origin 0]
    set y [lindex $origin 1]
    if {$y >= $notch_top + $margin} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites_skipped [expr {($notch_right + $margin - $x + $site_width - 1) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] - $sites_skipped}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x + $sites_skipped * $site_width}] $y \
      $orient HORIZONTAL $count $site_width
  }

  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Size the width
# Utilization is the cell area with taps over the L-shaped area,
# 80 W - (W/4) x 20 = 75 W um2. The routed tile aims at 58% with a reserve
# of cells for placement repair, the clock tree and later repair, so
# W = (1 + reserve) (cells + taps) / (0.58 x 75 um), rounded to the width
# grid, on which W/4 falls on the site grid too. The taps follow the
# width, so the floorplan is made again until the width stands.
set shape_height [expr {$die_height - $notch_width_share * $notch_height}]
set tap_area 0.0
set width 0.0
for {set pass 1} {$pass <= 4} {incr pass} {
  set needed [expr {(1.0 + $growth_reserve) * ($scan_area + $tap_area)}]
  set exact [expr {$needed / ($target_utilization * $shape_height)}]
  set steps [expr {round($exact / $width_grid)}]
  set new_width [expr {$steps * round($width_grid * $dbu) / double($dbu)}]
  puts [format "Width pass %d: (1 + %.4f) x (%.1f + %.1f taps) / (%.2f x %.1f) = %.3f um, rounded to %.3f um" \
    $pass $growth_reserve $scan_area $tap_area $target_utilization $shape_height $exact $new_width]
  if {$new_width == $width} {
    break
  }
  set width $new_width
  remove_taps $block $tap_cell
  set tap_area [make_floorplan $width]
}
set shape_area [expr {$shape_height * $width}]
puts [format "Tile: W = %.3f um, L-shaped area %.1f um2, utilization %.1f%% now, %.1f%% with the reserve" \
  $width $shape_area [expr {100.0 * ($scan_area + $tap_area) / $shape_area}] \
  [expr {100.0 * (1.0 + $growth_reserve) * ($scan_area + $tap_area) / $shape_area}]]

# Routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# Keep the notch free
# Nothing of the tile may stand in the notch, which holds the top's cells:
# a placement blockage and an obstruction on every routing layer.
set notch_box [list 0 0 [expr {round($notch_width_share * $width * $dbu)}] [expr {round($notch_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Signal pins
# Every signal pin lies on the spine edge, east of the notch.
set pins_from [expr {$notch_width_share * $width + $core_margin}]
set pins_to [expr {$width - $core_margin}]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region $pin_edge:$pins_from-$pins_to
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

write_db $build/2_floorplan.odb
