# Top power grid: nets, straps, vias and the thinned rail stacks
# Sourced at the global level by the grid stage and by the IR estimate,
# after flow/top_load.tcl, flow/top_bumps.tcl and flow/top_notch.tcl.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
set bumps [bump_grid [$die dx] [$die dy] [expr {round($bump_pitch * $dbu)}] [expr {round($bump_size * $dbu)}]]
set columns [lsort -integer -unique [lmap bump $bumps {lindex $bump 0}]]
set rows [lsort -integer -unique [lmap bump $bumps {lindex $bump 1}]]
puts [format "Bumps: %d columns by %d rows, %.0f um pitch, first column at %.3f um, first row at %.3f um" \
  [llength $columns] [llength $rows] $bump_pitch [expr {[lindex $columns 0] / double($dbu)}] \
  [expr {[lindex $rows 0] / double($dbu)}]]

# Build the core grid with the tiles aside
# pdngen clears the whole box of a fixed macro on the layers that the macro
# uses, notch included, which would leave the notch rows without rails. The
# tiles are put back and joined to the grid in a second pass, so the first
# pass reports their supply pins as cut off.
set tiles [tiles_aside $block]

# Core grid
# Rails feed the cells of the spine and the notches through via stacks to
# the M7 straps, which run over everything, tiles included. M8 straps cross
# them, and the M9 straps lie under the bump columns, one net each. Layers
# M3 to M6 carry no straps, since they would run through the tiles.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
    -spacing [dict get $strap spacing] -offset [dict get $strap offset] -extend_to_boundary
}

# The straps' offset counts from the core's edge to a strap's centre line.
# The straps of a column lie side by side about it, and a set of two (VDD,
# VSS) repeats every two columns.
set m9_centre [expr {([lindex $columns 0] - [$core xMin]) / double($dbu)}]
for {set strap 0} {$strap < $m9_straps} {incr strap} {
  set m9_offset [expr {$m9_centre + ($strap - ($m9_straps - 1) / 2.0) * $m9_strap_pitch}]
  add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch [expr {2 * $bump_pitch}] \
    -spacing [expr {$bump_pitch - $m9_strap_width}] -offset $m9_offset -starts_with POWER -extend_to_boundary
}

# Vias
# Via arrays at the default pitch break the spacing rules of V6 and V8 on
# wide straps, hence the cut pitches, also for V6 in the stacks from the
# rails.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns $rail_stack_columns
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# The SRAMs' supply stripes run on M4. M5 straps cross them, and M6 straps
# join those to the M7 straps of the core grid.
define_pdn_grid -name srams -macro -cells {fakeram.*} -grid_over_boundary -halo 0
add_pdn_stripe -grid srams -layer M5 -width [dict get $sram_m5_strap width] -pitch [dict get $sram_m5_strap pitch] \
  -spacing [dict get $sram_m5_strap spacing] -offset [dict get $sram_m5_strap offset]
add_pdn_stripe -grid srams -layer M6 -width [dict get $sram_m6_strap width] -pitch [dict get $sram_m6_strap pitch] \
  -spacing [dict get $sram_m6_strap spacing] -offset [dict get $sram_m6_strap offset]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
pdngen

# Tiles
# Each tile's supply pins are its M6 straps, which the M7 straps cross.
pdngen -reset
tiles_back $tiles
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -existing
define_pdn_grid -name tiles -macro -cells rce_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

# Thin the rail stacks under the M7 straps
# Each stack from the rails to an M7 strap takes horizontal tracks on M4 and
# M6 beside it, and global routing overflowed along the strap columns. Only
# one stack in rail_stack_period stays, on diagonals of straps and rails.
# The rails are thin (about 28 ohm/um for M1 and M2 together), so every rail
# piece also keeps its first and last stack, and a stack wherever the kept
# ones would stand further apart than rail_stack_period strap pitches: a
# piece beside an SRAM or at the die's edge, fed from one end only, dropped
# 14 mV at the top's peak power (run R017). Beyond the outermost bump column
# of its net by more than rail_stack_far, towards the die's edge, where the
# straps above have already dropped most, a rail keeps one stack in
# rail_stack_period_far.
# Distance from x to the outermost bump column of a net, beyond it; zero
# between the net's first and last column
proc beyond_columns {columns x} {
  return [expr {max(0, [lindex $columns 0] - $x, $x - [lindex $columns end])}]
}
proc via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  return [$via getName]
}
set stack_patterns {VIA23_* VIA34_* VIA45_* via5_6_24_32_* via6_7_*_54_*}
foreach net {VDD VSS} {
  set stacks {}
  set pads {}
  set rail_keys {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        # Pads of a stack on the layers between
        if {[[$box getTechLayer] getName] in {M3 M4 M5 M6} && [$box getDX] < 1000 && [$box getDY] < 1000} {
          dict lappend pads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
        }
        continue
      }
      set name [via_name $box]
      set kept 0
      foreach pattern $stack_patterns {
        if {[string match $pattern $name]} {
          set kept 1
        }
      }
      if {!$kept} {
        continue
      }
      set key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend stacks $key $box
      if {[string match VIA23_* $name]} {
        dict set rail_keys $key 1
      }
    }
  }
  set xs [lsort -integer -unique [lmap key [dict keys $rail_keys] {lindex $key 0}]]
  set ys [lsort -integer -unique [lmap key [dict keys $rail_keys] {lindex $key 1}]]
  # Rail pieces on M2, by their centre line
  set pieces {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getDY] < [$box getDX]
          && [$box getDY] <= round(2 * $rail_width * $dbu)} {
        dict lappend pieces [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set max_gap [expr {round(1.01 * $rail_stack_period * [dict get $m7_strap pitch] * $dbu)}]
  # Bump columns of this net
  set net_columns [lsort -integer -unique [lmap bump [lsearch -all -inline -index 2 $bumps $net] {lindex $bump 0}]]
  set far [expr {round($rail_stack_far * $dbu)}]
  # Stacks of each piece, west to east
  set on_piece {}
  foreach key [dict keys $rail_keys] {
    lassign $key x y
    set found 0
    if {[dict exists $pieces $y]} {
      foreach piece [dict get $pieces $y] {
        lassign $piece x0 x1
        if {$x >= $x0 && $x <= $x1} {
          dict lappend on_piece [list $y $x0] $x
          set found 1
          break
        }
      }
    }
    if {!$found} {
      dict lappend on_piece [list $y $x] $x
    }
  }
  set keep {}
  foreach piece [dict keys $on_piece] {
    set y [lindex $piece 0]
    set row [lsearch -sorted -integer $ys $y]
    set line [lsort -integer [dict get $on_piece $piece]]
    set last_index [expr {[llength $line] - 1}]
    set marks {}
    for {set i 0} {$i <= $last_index} {incr i} {
      set x [lindex $line $i]
      set period [expr {[beyond_columns $net_columns $x] > $far ? $rail_stack_period_far : $rail_stack_period}]
      lappend marks [expr {$i == 0 || $i == $last_index || ([lsearch -sorted -integer $xs $x] + $row) % $period == 0}]
    }
    set last [lindex $line 0]
    for {set i 0} {$i <= $last_index} {incr i} {
      set x [lindex $line $i]
      if {[lindex $marks $i]} {
        set last $x
      } elseif {[lindex $line [expr {$i + 1}]] - $last > $max_gap} {
        lset marks $i 1
        set last $x
      }
      if {[lindex $marks $i]} {
        dict set keep [list $x $y] 1
      }
    }
  }
  set removed 0
  foreach key [dict keys $rail_keys] {
    if {![dict exists $keep $key]} {
      foreach box [dict get $stacks $key] {
        odb::dbSBox_destroy $box
      }
      if {[dict exists $pads $key]} {
        foreach box [dict get $pads $key] {
          odb::dbSBox_destroy $box
        }
      }
      incr removed
    }
  }
  puts "$net: $removed of [dict size $rail_keys] rail stacks taken off, [llength $xs] strap columns, [llength $ys] rails, [dict size $on_piece] rail pieces"
}
