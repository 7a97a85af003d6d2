# Bump grid

# Return the bumps of a die as {x y net} in database units
# Columns and rows are centred on the die, so the grid is symmetric about its
# centre lines, and each keeps half a pad from the edge. Columns alternate
# VDD and VSS from the west, so every M9 strap under a column serves one net.
proc bump_grid {die_width die_height pitch size} {
  set columns [expr {($die_width - $size) / $pitch + 1}]
  set rows [expr {($die_height - $size) / $pitch + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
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
