# Tile notches

# Return the notch of an L-shaped master as {width height} in database units
# The L outline leaves the south-west corner free: its width is where the
# OVERLAP shapes on the bottom edge begin, its height where those on the west
# edge do.
proc notch_size {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  foreach shape [$master getObstructions] {
    if {[[$shape getTechLayer] getType] ne "OVERLAP"} {
      continue
    }
    if {[$shape yMin] == 0} {
      set width [expr {min($width, [$shape xMin])}]
    }
    if {[$shape xMin] == 0} {
      set height [expr {min($height, [$shape yMin])}]
    }
  }
  if {$width == [$master getWidth] || $height == [$master getHeight]} {
    error "[$master getName] has no L-shaped OVERLAP outline"
  }
  return [list $width $height]
}

# Return the tile index of a notch stage's cell, or -1 for any other cell
proc notch_tile {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {(?:^|\.)tile\[([0-9]+)\]\.u_notch\.} $plain -> index]} {
    return $index
  }
  if {[regexp {(?:^|\.)u_notch([0-9]+)\.} $plain -> index]} {
    return $index
  }
  return -1
}

# Move every tile away from the spine by its notch height
# The placer, the legalizer and the grid builder treat a fixed macro as its
# whole box and would keep the notch free. Shifted, a tile's box clears its
# notch. Returns what tiles_back needs to put the tiles back.
proc tiles_aside {block} {
  set centre [[$block getDieArea] yCenter]
  set moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [catch {notch_size $master} size]} {
      continue
    }
    lassign [$inst getLocation] x y
    set shift [lindex $size 1]
    set status [$inst getPlacementStatus]
    lappend moves $inst $x $y $status
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y > $centre ? $y + $shift : $y - $shift}]
    $inst setPlacementStatus $status
  }
  return $moves
}

proc tiles_back {moves} {
  foreach {inst x y status} $moves {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}
