# Top scan chain stitching

source flow/top_load.tcl
source flow/scan_cells.tcl
source flow/top_notch.tcl

set block [ord::get_db_block]

# Place the cells without the pull of the pins, for stitching by location
set tiles [tiles_aside $block]
global_placement -skip_io -density $place_density -random_seed $::env(SEED)
tiles_back $tiles

# Find the top's own chain ports
# The tiles' chains run from scan ports straight to the tiles' pins. The
# ports that reach no tile belong to the top, the core chains first, then the
# fabric chains, in index order.
proc reaches_tile {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set own {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && ![reaches_tile [$bterm getNet]]} {
    lappend own $index
  }
}
set own [lsort -integer $own]
if {[llength $own] != $core_chains + $fabric_chains} {
  error "found [llength $own] scan ports of the top's own, expected [expr {$core_chains + $fabric_chains}]"
}
# Within a clock, the chains take their pins from west to east, so that
# each column of flops is stitched to the pins nearest it.
proc by_pin_x {indices} {
  set pairs {}
  foreach index $indices {
    set box [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getBBox]
    lappend pairs [list $index [$box xCenter]]
  }
  return [lmap pair [lsort -integer -index 1 $pairs] {lindex $pair 0}]
}
set domains [list core_clk [by_pin_x [lrange $own 0 [expr {$core_chains - 1}]]] \
  fabric_clk [by_pin_x [lrange $own $core_chains end]]]

# Return the net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Remove a cell that drove only what the stitching took away
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      return
    }
    set net [lindex $inputs 0]
  }
}

# Return 1 if a flop is the first stage of a synchronizer
proc sync_first_stage {inst} {
  return [regexp $::sync_first_pattern [string map {\\ {}} [$inst getName]]]
}

# Stitch each domain's flops into its chains
# As in the tile, the flops are cut by x into one column a chain, and each
# chain climbs the west half of its column and comes back down the east half.
# A chain never ends on a synchronizer's first stage: the last flop that is
# none moves to the end.
set scan_enable [port_net scan_en]
foreach {clock ports} $domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set chains [llength $ports]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  puts "Scan stitch: $clock has [llength $flops] flops in $chains chains of at most $length"
  # The number of chains is fixed by the scan ports of the RTL, so a longer
  # chain is reported and built, for the layout to go on.
  if {$length > $max_chain} {
    puts "Warning: $clock chains of $length flops are longer than the limit of $max_chain"
  }
  set by_x [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $ports $chain]
    set column [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {([llength $column] + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [lmap flop [concat $up $down] {lindex $flop 0}]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [sync_first_stage [lindex $order $last]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_enable
      set previous [pin_net $inst QN]
    }

    # End the chain on its scan_out pin, in place of the feed-through
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    remove_unloaded $old_net
  }
}

# Remove the tie that held the scan pins low
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
}

# Trace every chain of the top from its scan_in pin to its scan_out pin
foreach {clock ports} $domains {
  foreach port $ports {
    set net [port_net "scan_in\[$port\]"]
    set end_net [port_net "scan_out\[$port\]"]
    set count 0
    set last ""
    while {$net ne $end_net} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || $count > [llength $flops]} {
        error "chain $port breaks after $count flops"
      }
      incr count
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {$last ne "" && [sync_first_stage $last]} {
      error "chain $port ends on the synchronizer stage [$last getName]"
    }
    puts "Scan trace: chain $port ($clock) runs through $count flops to scan_out\[$port\]"
  }
}

write_db $build/5_1_stitch.odb
