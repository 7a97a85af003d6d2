# Bump grid

# Return the bumps of a die as {x y net} in database units
# Rows are centred on the die, so the grid is symmetric about its horizontal
# centre line, and each keeps half a pad from the edge. Columns are centred
# too, then shifted east by the setting bump_shift. Columns alternate
# VDD and VSS from the west, so every M9 strap under a column serves one net.
proc bump_grid {die_width die_height pitch size} {
  set columns [expr {($die_width - $size) / $pitch + 1}]
  set rows [expr {($die_height - $size) / $pitch + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
  # Shifted east by bump_shift (um) from the centre
  if {[info exists ::bump_shift]} {
    set x0 [expr {$x0 + round($::bump_shift * $pitch / $::bump_pitch)}]
    if {$x0 < $size / 2 || $x0 + ($columns - 1) * $pitch + $size / 2 > $die_width} {
      error "bump_grid: a shift of $::bump_shift um puts a bump column's pads off the die"
    }
  }
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    for {set row 0} {$row < $rows} {incr row} {
      lappend bumps [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $net]
    }
  }
  return $bumps
}
