# Flat timing of the top with the tiles' own netlists and parasitics

set check flat_timing
set tile_module [expr {[info exists ::env(TILE_MODULE)] ? $::env(TILE_MODULE) : "rce_tile"}]

proc fault {message} {
  upvar #0 faults faults
  lappend faults $message
  puts "  FAULT: $message"
}

# Return an environment variable that names a file, or fail
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "no file $::env($name) ($name)"
  }
  return $::env($name)
}

# Sum the slack of each clock in one scene
proc clock_slacks {delay scene} {
  set result {}
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set clock [$end endpoint_clock]
    if {$clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    if {![dict exists $result $name]} {
      dict set result $name [list 1e30 0.0 0 0]
    }
    lassign [dict get $result $name] worst total failing count
    set slack [expr {[$end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set result $name [list $worst $total $failing [incr count]]
  }
  return $result
}

set faults {}
set status [catch {
  # Read the libraries of both corners
  # The SRAMs have one view for every corner, so each file is read once.
  foreach lib [lsort -unique [concat $::env(SS_LIBS) $::env(FF_LIBS)]] {
    read_liberty $lib
  }

  # Link the top with the tile's netlist
  set top_netlist [input_file TOP_NETLIST]
  set tile_netlist [input_file TILE_NETLIST]
  puts "read netlists $top_netlist and $tile_netlist"
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design rce_top
  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $tile_module} {
      lappend tiles [get_full_name $cell]
    }
  }
  puts "rce_top: [llength [get_cells -hierarchical *]] instances, $tile_module at [join $tiles {, }]"
  if {[llength $tiles] == 0} {
    error "no instance of $tile_module in the top"
  }

  # Read each level's parasitics, the tile's once for every instance
  foreach corner {SS FF} {
    set name [string tolower $corner]
    foreach {level variable} [list rce_top TOP_SPEF_$corner $tile_module TILE_SPEF_$corner] {
      if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fault "no $corner parasitics for $level: its wires are timed as ideal"
        continue
      }
      set spef [input_file $variable]
      puts "read $corner parasitics of $level from $spef"
      if {$level eq "rce_top"} {
        read_spef -name $name $spef
      } else {
        foreach tile $tiles {
          read_spef -name $name -path $tile $spef
        }
      }
    }
  }

  # Make a scene for each mode at each corner
  set modes $::env(MODES)
  foreach {mode sdc} $modes {
    set_mode $mode
  }
  foreach {mode sdc} $modes {
    foreach corner {SS FF} {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $::env(${corner}_LIBS) \
        -spef [string tolower $corner]
    }
  }

  # Read each mode's constraints behind the tree
  set ::clock_tree_built 1
  foreach {mode sdc} $modes {
    puts "read $mode constraints from $sdc"
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  with_output_to_variable text report_parasitic_annotation
  if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "parasitics: $unannotated drivers without them"
  }

  # Report setup and hold per clock
  foreach {mode sdc} $modes {
    foreach corner {SS FF} {
      set scene ${mode}_[string tolower $corner]
      foreach {kind delay} {setup max hold min} {
        dict for {clock figures} [clock_slacks $delay $scene] {
          lassign $figures worst total failing count
          puts [format "%s %s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d of %d ends failing" \
            $mode $kind $corner $clock $worst $total $failing $count]
          if {$worst < 0} {
            fault [format "%s %s at %s, %s: WNS %.1f ps" $mode $kind $corner $clock $worst]
          }
        }
      }
    }
  }
} error]

if {$status} {
  puts "CHECK FAIL $check: cannot run: $error"
  exit 1
}
if {[llength $faults] > 0} {
  set more [expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more faults above)" : ""}]
  puts "CHECK FAIL $check: [lindex $faults 0]$more"
  exit 1
}
puts "CHECK PASS $check"
