# Top floorplan

source flow/top_load.tcl
source flow/scan_cells.tcl
source flow/top_bumps.tcl
source flow/top_notch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_um {units} {
  return [expr {double($units) / $::dbu}]
}

# Round up to a multiple of a grid, both in database units
proc ceil_grid {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Find the tiles by name, in index order
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp $tile_pattern [$inst getName] -> index]} {
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
if {$tile_count != 2 * $tiles_per_row} {
  error "found $tile_count tiles, expected [expr {2 * $tiles_per_row}]"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Read the notch from the tile's OVERLAP shapes
lassign [notch_size $tile_master] notch_width notch_height
puts [format "Tile: %s, %.3f x %.3f um, notch %.3f x %.3f um" [$tile_master getName] \
  [to_um $tile_width] [to_um $tile_height] [to_um $notch_width] [to_um $notch_height]]

# Grids
# Tiles sit on the site grid, so that the notch rows line up with the spine
# rows, and on the grid of their pin layer, so that their pins are on track.
set site [[$db findMaster $tap_cell] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pin_layer ""
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    foreach pin [$mterm getMPins] {
      foreach shape [$pin getGeometry] {
        set pin_layer [$shape getTechLayer]
      }
    }
    break
  }
}
set pin_pitch [$pin_layer getPitch]
set tile_grid [expr {$site_width * $pin_pitch / [gcd $site_width $pin_pitch]}]

# Size the die
# The channel is rounded up so that the tile pitch is a multiple of the
# grid. The die is four tiles and three channels wide, two tiles and the
# spine tall.
set pitch [ceil_grid [expr {$tile_width + [to_dbu $channel_width]}] $tile_grid]
set channel [expr {$pitch - $tile_width}]
if {$channel > [to_dbu $channel_width_max]} {
  error [format "channel %.3f um is wider than %.3f um" [to_um $channel] $channel_width_max]
}
set die_width [expr {$tiles_per_row * $tile_width + ($tiles_per_row - 1) * $channel}]
puts [format "Die width: 4 x %.3f + 3 x %.3f (channel %.1f um on the %.3f um grid) = %.3f um" \
  [to_um $tile_width] [to_um $channel] $channel_width [to_um $tile_grid] [to_um $die_width]]

# Find the SRAMs by master, in name order within a use
proc find_srams {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach {name inst} [lsort -dictionary -stride 2 -index 0 $found] {
    lappend ordered $inst
  }
  return $ordered
}
set pending [find_srams $block $pending_master]
set references [find_srams $block $reference_master]
set tracebacks [find_srams $block $traceback_master]
puts "SRAMs: [llength $pending] pending, [llength $references] reference, [llength $tracebacks] traceback"
if {[llength $references] != 2 || [llength $tracebacks] != 4 || [llength $pending] != 1} {
  error "expected 1 pending, 2 reference and 4 traceback SRAMs"
}

# Sum the area that the spine and notches must hold
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set sram_area 0.0
foreach inst [concat $pending $references $tracebacks] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + ([to_um [$master getWidth]] + 2 * $sram_halo) * ([to_um [$master getHeight]] + 2 * $sram_halo)}]
}

# Size the spine
# Rows hold the spine, less the SRAMs with their halo and the margins along
# the tiles, and the eight notches. The plan's height holds the top at the
# utilization cap, or the spine grows to the height that does.
# TOP_SPINE_HEIGHT fixes it for a trial.
set gap [to_um [ceil_grid [to_dbu $edge_margin] $row_height]]
set row_width [expr {[to_um $die_width] - 2 * $gap}]
set notch_rows [expr {int([to_um $notch_height] / [to_um $row_height])}]
set notch_area [expr {$tile_count * ([to_um $notch_width] - $gap) * ($notch_rows * [to_um $row_height] - $gap)}]
set needed [expr {$cell_area / $spine_utilization_max}]
set plan_spine [to_um [ceil_grid [to_dbu $spine_height] $row_height]]
set fitting_spine [to_um [ceil_grid [to_dbu [expr {($needed - $notch_area + $sram_area) / $row_width + 2 * $gap}]] $row_height]]
set plan_capacity [expr {$row_width * ($plan_spine - 2 * $gap) - $sram_area + $notch_area}]
puts [format "Spine: %.1f um2 of cells after the scan swap, %.1f um2 of rows needed at %.0f%%" \
  $cell_area $needed [expr {100 * $spine_utilization_max}]]
puts [format "Spine: the plan's %.2f um (%.1f um, rounded to rows) holds %.1f um2 of rows, %.0f%% full" \
  $plan_spine $spine_height $plan_capacity [expr {100 * $cell_area / $plan_capacity}]]
if {[info exists ::env(TOP_SPINE_HEIGHT)] && $::env(TOP_SPINE_HEIGHT) ne ""} {
  set spine [to_um [ceil_grid [to_dbu $::env(TOP_SPINE_HEIGHT)] $row_height]]
  puts [format "Spine: %.2f um as TOP_SPINE_HEIGHT sets it" $spine]
} elseif {$fitting_spine > $plan_spine} {
  set spine $fitting_spine
  puts [format "Warning: the plan's spine is too small for this netlist; spine grown to %.2f um" $spine]
} else {
  set spine $plan_spine
}

# Keep the die within its area goal
# A spine that the cells would grow, or that rounding up to whole rows
# would take, beyond the goal keeps the goal's height instead, and the
# top's row use rises over spine_utilization_max: by a fraction of a point
# for a row, and to 61.4% for the 121.23 um that the cells of release 1.4
# asked for.
set spine_max [expr {floor(($die_area_max / [to_um $die_width] - 2 * [to_um $tile_height]) / [to_um $row_height] + 1e-9) * [to_um $row_height]}]
if {$spine > $spine_max} {
  set spine [to_um [to_dbu $spine_max]]
  set capacity [expr {$row_width * ($spine - 2 * $gap) - $sram_area + $notch_area}]
  puts [format "Spine: %.2f um keeps the die within %.0f um2, at %.1f%% row use" \
    $spine $die_area_max [expr {100 * $cell_area / $capacity}]]
}
set spine_bottom $tile_height
set spine_top [expr {$tile_height + [to_dbu $spine]}]
set die_height [expr {$spine_top + $tile_height}]
puts [format "Die: %.3f x %.3f um (2 x %.3f tiles + %.2f spine)" \
  [to_um $die_width] [to_um $die_height] [to_um $tile_height] $spine]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
  -core_area [list $edge_margin $edge_margin [expr {[to_um $die_width] - $edge_margin}] [expr {[to_um $die_height] - $edge_margin}]]

# Tile places
# Tiles 0 to 3 form the north row in R0, tiles 4 to 7 the south row, mirrored
# about the x axis. Each notch is at the west end of the tile's spine edge.
set tile_places {}
set notches {}
foreach entry $tiles {
  lassign $entry index inst
  set column [expr {$index % $tiles_per_row}]
  set x [expr {$column * $pitch}]
  if {$index < $tiles_per_row} {
    set y $spine_top
    set orient R0
    set notch [list $x $y [expr {$x + $notch_width}] [expr {$y + $notch_height}]]
  } else {
    set y 0
    set orient MX
    set notch [list $x [expr {$tile_height - $notch_height}] [expr {$x + $notch_width}] $tile_height]
  }
  lappend tile_places [list $inst $x $y $orient]
  dict set notches $index $notch
}

# Rows
# Rows run the full width of the spine and fill the notches, and keep the
# edge margin from the die's edge and from the tiles' outline, so that no rail
# or via of the grid enters a tile. In a notch the rows run on from the
# spine. Their grid is anchored on the spine's bottom edge, and orientations
# alternate from the lowest row, so that rails and wells continue across.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set margin [ceil_grid [to_dbu $edge_margin] $row_height]
set areas [list [list $margin [expr {$spine_bottom + $margin}] [expr {$die_width - $margin}] [expr {$spine_top - $margin}]]]
set fences {}
dict for {index notch} $notches {
  lassign $notch x0 y0 x1 y1
  set x0 [expr {max($x0, $margin)}]
  set x1 [expr {$x1 - $margin}]
  if {$y0 == $spine_top} {
    dict set fences $index [list $x0 $y0 $x1 [expr {$y1 - $margin}]]
    lappend areas [list $x0 [expr {$y0 - $margin}] $x1 [expr {$y1 - $margin}]]
  } else {
    dict set fences $index [list $x0 [expr {$y0 + $margin}] $x1 $y1]
    lappend areas [list $x0 [expr {$y0 + $margin}] $x1 [expr {$y1 + $margin}]]
  }
}
set lowest [expr {$spine_bottom - $notch_rows * $row_height}]
set rows 0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set x0 [ceil_grid $x0 $site_width]
  set sites [expr {($x1 - $x0) / $site_width}]
  set first [expr {($y0 - $lowest + $row_height - 1) / $row_height}]
  for {set k $first} {$lowest + ($k + 1) * $row_height <= $y1} {incr k} {
    set orient [expr {$k % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block ROW_$rows $site $x0 [expr {$lowest + $k * $row_height}] $orient HORIZONTAL $sites $site_width
    incr rows
  }
}
puts "Rows: $rows, in the spine and [dict size $notches] notches"

# Place the SRAMs along the spine
# West to east: the pending SRAM beyond the input zone, the two reference
# SRAMs back to back at the centre, each traceback pair back to back, the
# south group's at the east zone and the north group's midway to the
# references. R0 puts the pins on the west edge, MY on the east edge, so each
# faces the logic on its side. The pins are on M4, so each SRAM stands on the
# M4 track grid.
set sram_grid [[$tech findLayer M4] getPitch]
proc place_sram {inst x orient} {
  global spine_bottom spine_top sram_grid site_width
  set master [$inst getMaster]
  set y [expr {($spine_bottom + $spine_top - [$master getHeight]) / 2 / $sram_grid * $sram_grid}]
  $inst setOrient $orient
  $inst setLocation [ceil_grid $x $site_width] $y
  $inst setPlacementStatus FIRM
}

# Each pair of bump columns (VDD and VSS, 80 um) may feed at most two SRAMs,
# so a traceback pair is moved off the border between two column pairs.
set bump [to_dbu $bump_pitch]
set columns [lsort -integer -unique [lmap entry [bump_grid $die_width $die_height $bump [to_dbu $bump_size]] {lindex $entry 0}]]
set pair_borders {}
for {set column 2} {$column < [llength $columns]} {incr column 2} {
  lappend pair_borders [expr {[lindex $columns $column] - $bump / 2}]
}
proc clear_of_borders {x width} {
  foreach border $::pair_borders {
    if {$x < $border && $x + $width > $border} {
      if {$border - $x < $x + $width - $border} {
        set x $border
      } else {
        set x [expr {$border - $width}]
      }
    }
  }
  return $x
}

set centre [expr {$die_width / 2}]
set halo [to_dbu $sram_halo]
set zone [to_dbu $end_zone]
place_sram [lindex $pending 0] [expr {$margin + $zone}] MY
set reference_width [[[lindex $references 0] getMaster] getWidth]
place_sram [lindex $references 0] [expr {$centre - $halo - $reference_width}] R0
place_sram [lindex $references 1] [expr {$centre + $halo}] MY
set traceback_width [[[lindex $tracebacks 0] getMaster] getWidth]
set pair_width [expr {2 * $traceback_width + 2 * $halo}]
set south_x [clear_of_borders [expr {$die_width - $margin - $zone - $pair_width}] $pair_width]
set references_end [expr {$centre + $halo + $reference_width}]
set north_x [clear_of_borders [expr {($references_end + $south_x - $pair_width) / 2}] $pair_width]
foreach {group x} [list 0 $north_x 1 $south_x] {
  set pair [lrange $tracebacks [expr {2 * $group}] [expr {2 * $group + 1}]]
  place_sram [lindex $pair 0] $x R0
  place_sram [lindex $pair 1] [expr {$x + $traceback_width + 2 * $halo}] MY
}

# Check the SRAMs against the bump columns
for {set pair 0} {2 * $pair < [llength $columns]} {incr pair} {
  set x0 [expr {[lindex $columns [expr {2 * $pair}]] - $bump / 2}]
  set x1 [expr {$x0 + 2 * $bump}]
  set fed {}
  foreach inst [concat $pending $references $tracebacks] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend fed [$inst getName]
    }
  }
  puts [format "Bump columns %d and %d (%.1f to %.1f um): %d SRAMs" [expr {2 * $pair}] [expr {2 * $pair + 1}] \
    [to_um [expr {max($x0, 0)}]] [to_um [expr {min($x1, $die_width)}]] [llength $fed]]
  if {[llength $fed] > 2} {
    puts "Warning: bump columns [expr {2 * $pair}] and [expr {2 * $pair + 1}] feed [join $fed {, }]"
  }
}
foreach inst [concat $pending $references $tracebacks] {
  set box [$inst getBBox]
  puts [format "  %-40s %-16s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]]]
}

# Taps
# The tiles are placed after the taps, because the row cutter would take the
# rows of the notches along with the tiles' boxes.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

foreach place $tile_places {
  lassign $place inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-8s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Notch fences
# Each notch stage is fenced into its tile's notch, and the notch is kept
# for it alone.
set members {}
foreach inst [$block getInsts] {
  set index [notch_tile [$inst getName]]
  if {$index >= 0} {
    dict lappend members $index $inst
  }
}
dict for {index fence} $fences {
  set region [odb::dbRegion_create $block notch$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region notch$index]
  set count 0
  if {[dict exists $members $index]} {
    foreach inst [dict get $members $index] {
      $group addInst $inst
      incr count
    }
  }
  puts "Notch $index: $count cells of its stage fenced in"
}

# Keep the notches' mouths clear
# The wires from a notch stage to its tile's pins leave the notch at its
# spine-side east corner and run along the tile's edge. Cells there would
# take the tracks that they need.
lassign $notch_mouth mouth_west mouth_east mouth_depth
dict for {index fence} $fences {
  lassign $fence x0 y0 x1 y1
  set east [expr {$x1 + $margin}]
  if {$y0 == $spine_top} {
    set mouth [list [expr {$east - [to_dbu $mouth_west]}] [expr {$spine_top - [to_dbu $mouth_depth]}] \
      [expr {$east + [to_dbu $mouth_east]}] $spine_top]
  } else {
    set mouth [list [expr {$east - [to_dbu $mouth_west]}] $spine_bottom \
      [expr {$east + [to_dbu $mouth_east]}] [expr {$spine_bottom + [to_dbu $mouth_depth]}]]
  }
  odb::dbBlockage_create $block {*}$mouth
}
puts "Notch mouths: [dict size $fences] blockages of $mouth_west + $mouth_east by $mouth_depth um"

# Thin the cells along the tiles' pin edges
# Each tile's pins stand along its spine-side edge east of its notch, and
# the wires to them turn along the spine's outer rows, with those of the
# notch stage. In runs R031 and R032 most of the gcell edges over capacity
# that remained lay in those rows, east of the notches' mouths. The cells in
# a band along each pin edge are held to a lower density; the clock tree's,
# repair's and hold cells may still stand there.
lassign $pin_band pin_band_depth pin_band_density
dict for {index fence} $fences {
  lassign $fence x0 y0 x1 y1
  set tile_box [[$block findInst u_tile$index] getBBox]
  set from [to_um [expr {$x1 + $margin + [to_dbu $mouth_east]}]]
  set to [to_um [$tile_box xMax]]
  if {$y0 == $spine_top} {
    set band [list $from [to_um [expr {$spine_top - [to_dbu $pin_band_depth]}]] $to [to_um $spine_top]]
  } else {
    set band [list $from [to_um $spine_bottom] $to [to_um [expr {$spine_bottom + [to_dbu $pin_band_depth]}]]]
  }
  create_blockage -region $band -max_density $pin_band_density
}
puts "Tiles' pin edges: cells held to $pin_band_density% in bands $pin_band_depth um deep"

# Thin the cells along the reference SRAMs
# The two reference SRAMs stand back to back in the middle of the spine, and
# only M6 crosses them. Routes between the spine's west and east halves pass
# the pair above and below it, beside the cells that work on its data, and in
# every draw of runs R031 and R032 global routing's tightest area lay just
# above the pair's north-east corner. The cells in a band along the pair's
# north and south edges are held to a lower density, so that those routes
# keep their tracks.
lassign $reference_band band_out band_height band_density
set pair_x0 [tcl::mathfunc::min {*}[lmap inst $references {[$inst getBBox] xMin}]]
set pair_x1 [tcl::mathfunc::max {*}[lmap inst $references {[$inst getBBox] xMax}]]
set pair_y0 [tcl::mathfunc::min {*}[lmap inst $references {[$inst getBBox] yMin}]]
set pair_y1 [tcl::mathfunc::max {*}[lmap inst $references {[$inst getBBox] yMax}]]
set band_x0 [to_um [expr {$pair_x0 - [to_dbu $band_out]}]]
set band_x1 [to_um [expr {$pair_x1 + [to_dbu $band_out]}]]
foreach {y0 y1} [list [expr {$pair_y1 + $halo}] [expr {$pair_y1 + $halo + [to_dbu $band_height]}] \
    [expr {$pair_y0 - $halo - [to_dbu $band_height]}] [expr {$pair_y0 - $halo}]] {
  create_blockage -region [list $band_x0 [to_um $y0] $band_x1 [to_um $y1]] -max_density $band_density
}
puts [format "Reference SRAMs: cells held to %d%% in bands of %.1f um along their north and south edges, x = %.1f to %.1f um" \
  $band_density $band_height $band_x0 $band_x1]

# Routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# Pins by edge
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set north_channel_01 [list [expr {$tile_width}] [expr {$pitch}]]
set north_channel_12 [list [expr {$pitch + $tile_width}] [expr {2 * $pitch}]]
set_io_pin_constraint -pin_names [port_names $west_ports] \
  -region left:[to_um $spine_bottom]-[to_um $spine_top]
set_io_pin_constraint -pin_names [port_names $east_ports] \
  -region right:[to_um $spine_bottom]-[to_um $spine_top]
set_io_pin_constraint -pin_names [port_names $tap_ports] \
  -region top:[to_um [lindex $north_channel_01 0]]-[to_um [lindex $north_channel_01 1]]
set_io_pin_constraint -pin_names [port_names $north_clock_ports] \
  -region top:[to_um [lindex $north_channel_12 0]]-[to_um [lindex $north_channel_12 1]]
set north_channel_23 [list [expr {2 * $pitch + $tile_width}] [expr {3 * $pitch}]]
set_io_pin_constraint -pin_names [port_names $axi_ports] \
  -region top:[to_um [lindex $north_channel_23 0]]-[to_um [lindex $north_channel_23 1]]

# Scan pins by channel
# The scan pins stand on the south edge, in the three channels between the
# south row's tiles. A tile chain's pins go to the channel nearest the tile
# pin that they reach. The top's own chains are stitched after placement in
# columns from west to east (flow/top_scan_stitch.tcl), each column to the
# westmost pins left, so their pins are shared out in index order: the core
# chains in thirds over the channels from west to east, and the fabric
# chains to the east channel, since the fabric clock's registers are the
# AXI4 bridge's by the east channel's pins. With every own chain's pins in
# the centre channel, 184 wires ran up to 140 um along the spine's south edge
# to their columns, and global routing overflowed at that channel's mouth
# (run R031).
set south_channels [list [list $tile_width $pitch] \
  [list [expr {$pitch + $tile_width}] [expr {2 * $pitch}]] \
  [list [expr {2 * $pitch + $tile_width}] [expr {3 * $pitch}]]]
proc nearest_channel {x channels} {
  set best 0
  set best_distance ""
  set index 0
  foreach channel $channels {
    set distance [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $x)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
proc tile_pin_x {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return ""
}
set scan_by_channel [dict create 0 {} 1 {} 2 {}]
set own {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  set x [tile_pin_x [$bterm getNet]]
  if {$x ne ""} {
    dict lappend scan_by_channel [nearest_channel $x $south_channels] [$bterm getName]
  } elseif {$direction eq "in"} {
    lappend own $index
  }
}
set own [lsort -integer $own]
if {[llength $own] != $core_chains + $fabric_chains} {
  error "found [llength $own] scan chains of the top's own, expected [expr {$core_chains + $fabric_chains}]"
}
set position 0
foreach index $own {
  if {$position < $core_chains} {
    set channel [expr {$position * 3 / $core_chains}]
  } else {
    set channel 2
  }
  dict lappend scan_by_channel $channel "scan_in\[$index\]" "scan_out\[$index\]"
  incr position
}
dict lappend scan_by_channel 1 {*}[port_names {scan_en test_mode}]
dict for {channel names} $scan_by_channel {
  lassign [lindex $south_channels $channel] x0 x1
  set_io_pin_constraint -pin_names $names -region bottom:[to_um $x0]-[to_um $x1]
  puts "Scan pins in south channel $channel: [llength $names]"
}
place_pins -hor_layers $edge_hor_layers -ver_layers $edge_ver_layers

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
