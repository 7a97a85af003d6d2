# Tile abstract and timing views

source flow/rce_tile.tcl
source $::env(LAYOUT_HOOKS)

set view $::env(TILE_VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# Return the lines of a text file
proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Copy an SDC without its set_driving_cell lines
# A driving cell on the clock port is counted into every arc of the model, so
# the views are written without one. Files that the SDC sources from the
# checkout are copied the same way, and the copy sources the copies.
proc strip_driving_cells {sdc folder} {
  file mkdir $folder
  set lines {}
  foreach line [read_lines $sdc] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^(\s*source\s+)(\S+)\s*$} $line -> command sourced] && [file pathtype $sourced] eq "relative"} {
      set line "$command[strip_driving_cells $sourced $folder]"
    }
    lappend lines $line
  }
  set target [file join $folder [file tail $sdc]]
  write_lines $target $lines
  return $target
}

if {$view eq "lef"} {
  read_db $::env(TILE_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  # Enable the OVERLAP layer in a copy of the technology LEF
  # ASAP7's technology LEF carries the layer only as a comment, so the copy
  # takes the comment out, or adds the layer ahead of the first one.
  set tech_lines [read_lines $::env(TECH_LEF)]
  set text [join $tech_lines \n]
  set commented "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP"
  if {[string first $commented $text] >= 0} {
    set text [string map [list $commented "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"] $text]
  } elseif {![regexp {(?n)^LAYER OVERLAP\M} $text]} {
    regsub {(?n)^LAYER } $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nLAYER " text
  }
  set tech_copy [file join $views [file rootname [file tail $::env(TECH_LEF)]]_overlap.lef]
  write_lines $tech_copy [split $text \n]
  puts "Technology with OVERLAP: $tech_copy"

  # Derive the L outline from the database
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set notch_width [expr {round($notch_width_share * $width * $dbu) / double($dbu)}]
  set outline [list \
    [list 0 $notch_height $width $height] \
    [list $notch_width 0 $width $notch_height]]
  puts [format "Tile outline: %.3f x %.3f um, notch %.3f x %.3f um at the south-west corner" \
    $width $height $notch_width $notch_height]

  # Highest layer of the tile's own wiring, signal or supply
  set signal_top [[$tech findLayer [lindex [split $routing_layers -] end]] getRoutingLevel]
  set top_level [expr {max($signal_top, [[$tech findLayer $pin_layer] getRoutingLevel])}]

  # Write the abstract, every used layer blocked
  set raw [file join $views rce_tile_raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw

  # Replace the obstructions with the L outline
  # The abstract blocks each occupied layer over the whole die, notch
  # included. Routing and cut layers up to the tile's own top layer are
  # blocked over the L outline only, so the top can place and route in the
  # notch, and the layers above are left to the top. The OVERLAP shapes tell
  # the placer and the legalizer where the tile stands.
  set kept {}
  set lines {}
  set in_obs 0
  foreach line [read_lines $raw] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      continue
    }
    if {$in_obs} {
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        lappend lines "  OBS"
        foreach name [concat $kept OVERLAP] {
          lappend lines "    LAYER $name ;"
          foreach box $outline {
            lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$box]
          }
        }
        lappend lines "  END"
      } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
        set type [$layer getType]
        if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
          lappend kept $name
        } elseif {$type eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
          lappend kept $name
        }
      }
      continue
    }
    lappend lines $line
  }
  if {$kept eq ""} {
    error "the abstract $raw has no obstructions to replace"
  }
  set lef [file join $views rce_tile.lef]
  write_lines $lef $lines
  puts "Abstract: $lef, L-shaped obstructions on [join $kept {, }] and OVERLAP"
} else {
  # One corner a session
  # With several corners loaded, every view would get the slow corner's clock
  # to output, which hides hold misses at the top.
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(TILE_DB)
  set sdc [strip_driving_cells $::env(TILE_SDC) [file join $views sdc]]
  read_sdc $sdc

  # The tile's flow times scan_en as a free input, and so does its view, so
  # that the top also sees the shift paths into the tile.
  unset_case_analysis [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Parasitics of the stage that the database holds
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # The extraction must reach the timer, or the model is written with no
  # wires and the clock insertion delay is too short.
  if {$routed} {
    hook_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }

  # Propagate the clock once a tree stands, that is once the clock port no
  # longer drives the registers itself
  set registers [llength [all_registers]]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction==input"]]
      if {$loads < $registers} {
        set_propagated_clock $clock
        puts "Clock [get_name $clock]: propagated through its tree"
      } else {
        puts "Clock [get_name $clock]: ideal, no tree in this database"
      }
    }
  }

  set library [file join $views rce_tile_$view.lib]
  write_timing_model -library_name rce_tile_$view -cell_name rce_tile $library
  puts "Timing view: $library ([expr {$routed ? {extracted} : {placement estimate}}])"
}
