# Top abstract and timing views

source $::env(LAYOUT_HOOKS)

set view $::env(TOP_VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

if {$view eq "lef"} {
  read_db $::env(TOP_DB)
  source flow/top_settings.tcl
  source flow/top_bumps.tcl
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Make the bumps the supply pins
  # The database's supply pins are the straps' ends at the die's edges, where
  # nothing outside connects. The package meets the top at its bumps, so each
  # supply pin gets one port a bump, made of the M9 straps under the pad.
  set bump_layer [$tech findLayer M9]
  set pad [expr {round($bump_size * $dbu)}]
  foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set ports {VDD 0 VSS 0}
  foreach bump [bump_grid [$die dx] [$die dy] [expr {round($bump_pitch * $dbu)}] $pad] {
    lassign $bump x y name
    set x0 [expr {$x - $pad / 2}]
    set y0 [expr {$y - $pad / 2}]
    set x1 [expr {$x0 + $pad}]
    set y1 [expr {$y0 + $pad}]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    set shapes 0
    foreach strap [[$block findNet $name] getSWires] {
      foreach box [$strap getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $bump_layer} {
          continue
        }
        set left [expr {max($x0, [$box xMin])}]
        set bottom [expr {max($y0, [$box yMin])}]
        set right [expr {min($x1, [$box xMax])}]
        set top [expr {min($y1, [$box yMax])}]
        if {$left < $right && $bottom < $top} {
          odb::dbBox_create $pin $bump_layer $left $bottom $right $top
          incr shapes
        }
      }
    }
    if {$shapes == 0} {
      error [format "no M9 strap of %s lies under the bump at %.3f, %.3f um" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    }
    $pin setPlacementStatus FIRM
    dict incr ports $name
  }
  puts "Supply pins: [dict get $ports VDD] VDD and [dict get $ports VSS] VSS bumps on M9"

  set lef [file join $views rce_top.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "Abstract: $lef"
} else {
  # One corner a session
  # With several corners loaded, the fast view would get the slow corner's
  # clock to output, which hides hold misses above the top.
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(TOP_DB)

  # Copy the function mode's constraints without their driving cells
  # A driving cell on a clock port is counted into every arc of the model.
  file mkdir [file join $views sdc]
  foreach sdc {constraints/rce_top_func.sdc constraints/rce_top.sdc} {
    set source [open $sdc]
    set lines {}
    foreach line [split [read -nonewline $source] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
      }
      lappend lines [string map [list constraints/rce_top.sdc [file join $views sdc rce_top.sdc]] $line]
    }
    close $source
    set copy [open [file join $views sdc [file tail $sdc]] w]
    puts $copy [join $lines \n]
    close $copy
  }
  set ::clock_tree_built 1
  read_sdc [file join $views sdc rce_top_func.sdc]

  # Model the scan ports too, as the top's own flow times them
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  hook_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_propagated_clock [all_clocks]

  set library [file join $views rce_top_$view.lib]
  write_timing_model -library_name rce_top_$view -cell_name rce_top $library
  puts "Timing view: $library"
}
