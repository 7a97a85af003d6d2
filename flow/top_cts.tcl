# Top clock tree and repair

source flow/top_load.tcl
source flow/top_notch.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

# Return the port at the root of a clock net, through buffers and inverters
# A net behind a clock gate has no root here, so an SRAM never lands on a
# gated branch.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Put a buffer at every port that meets logic
# Placement left some ports wired straight to gates or to a tile's pin. Each
# such port gets a buffer of its own, which drives or is driven by nothing
# else, and which repair must keep. The clock ports are left to the tree.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }
  # The port keeps its net, whose loads or driver move to a net of their own.
  # A notch cell is kept from changes, so it is freed for the move.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
  set logic_net [odb::dbNet_create $block port_logic_$name]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $logic_net
    $inst setDoNotTouch $kept
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr port_buffers
}
puts "ports given a buffer: $port_buffers"
set tiles [tiles_aside $block]
detailed_placement
tiles_back $tiles

# Price clock wires on the tree's own layers
set_routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the registers that they talk to and costs hold buffers. Their
# clock pins are joined to the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![string match $sram_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  lappend srams $iterm [clock_root $net]
  $iterm disconnect
}
puts "SRAMs taken off the clock: [expr {[llength $srams] / 2}]"

# Build the trees
# The tiles stay in place, so that the tree reaches their clock pins where
# they are. The skew limit keeps the builder from trading skew for slack,
# because the port budgets count from the registers' mean clock arrival.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -distance_between_buffers $clock_buffer_distance {*}[hook_tree_options $clock_max_skew]

# Hang each SRAM on the nearest leaf of its clock's register tree
# A leaf net is one that a tree buffer drives and that reaches flip-flop
# clock pins, with no clock gate between it and the clock's port. Each leaf
# takes one SRAM at most: two traceback SRAMs on one leaf with its 15 flops
# slowed the leaf's edge to 64 ps at TT, over the 60 ps limit (run R052).
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net $x $y [clock_root $net]]
}

# Join the nearest pairs first, so that an SRAM whose nearest leaf is taken
# falls back to its next one, not to a leaf far across the spine.
set pairs {}
set index 0
foreach {iterm root} $srams {
  lassign [$iterm getAvgXY] found x y
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root eq $root} {
      lappend pairs [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $index $net]
    }
  }
  incr index 2
}
set leaves_taken {}
set srams_joined {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance index net
  if {[dict exists $srams_joined $index] || [dict exists $leaves_taken [$net getName]]} {
    continue
  }
  set iterm [lindex $srams $index]
  $iterm connect $net
  dict set srams_joined $index 1
  dict set leaves_taken [$net getName] 1
  puts [format "SRAM %s: clock from %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
    [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
foreach {iterm root} $srams {
  if {[$iterm getNet] eq "NULL"} {
    error "no free leaf of the $root tree for [[$iterm getInst] getName]"
  }
}

# Keep the non-default rule to the trees from the clock ports
# The tree builder gives the upper half of every tree's levels double
# spacing, the small trees behind the clock gates too. Those are a few
# microns long, and most of them stand among the candidate table of the
# fetch unit east of the reference SRAMs, where the spine is fullest. On
# release 1.1's tree their 415 nets took 6.5% of the global router's demand,
# and without the rule the gcell edges over capacity fell from 23 to 7 (run
# R032). A net whose driver chain reaches a clock gate before a port loses
# the rule.
set gated_rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [clock_root $net] eq ""} {
    $net setNonDefaultRule NULL
    incr gated_rules
  }
}
puts "non-default rule taken off $gated_rules nets behind clock gates"

# Read the constraints again behind the tree
# With ::clock_tree_built set, the SDC counts the port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Repair limits, then setup and hold at both corners
# Setup repair goes on past an end that it cannot close, so that one hard
# end never leaves the others unrepaired.
hook_repair_settings
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize with the tiles aside
# The legalizer reads each tile as its whole box and would move the new
# cells in the notches out of them.
set tiles [tiles_aside $block]
detailed_placement
tiles_back $tiles
estimate_parasitics -placement

write_db $build/6_cts.odb
write_def $build/6_cts.def

set stage 6_cts
source flow/top_stage_report.tcl
