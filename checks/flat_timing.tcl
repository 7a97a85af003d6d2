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

# Return {clock {worst total failing count}} over every end of a delay kind
proc clock_slacks {delay} {
  set result {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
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

# One mode at one corner a session
# With several corners loaded, latencies and port references mix them, so
# each run loads one corner's libraries and parasitics, as the sign-off does.
set faults {}
set status [catch {
  foreach name {CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set sdc [input_file SDC]
  set top_netlist [input_file TOP_NETLIST]
  set tile_netlist [input_file TILE_NETLIST]
  set top_spef [input_file TOP_SPEF]
  set tile_spef [input_file TILE_SPEF]
  if {$::env(LIBS) eq ""} {
    error "LIBS names no library for $corner"
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }

  # Link the top with the tiles' netlists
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

  # Read each level's parasitics, the tile's once for each instance
  puts "read $corner parasitics of rce_top from $top_spef"
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set drivers [llength [get_nets -hierarchical *]]
  puts "parasitics: $unannotated of about $drivers nets' drivers without them"
  if {$unannotated > 0.01 * $drivers} {
    fault "$unannotated drivers have no parasitics: the SPEF names do not match the netlists"
  }

  # Constraints behind the tree
  set ::clock_tree_built 1
  puts "read $mode constraints from $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Report setup and hold per clock
  foreach {kind delay} {setup max hold min} {
    dict for {clock figures} [clock_slacks $delay] {
      lassign $figures worst total failing count
      puts [format "%s %s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d of %d ends failing" \
        $mode $kind $corner $clock $worst $total $failing $count]
      if {$worst < 0} {
        fault [format "%s %s at %s, %s: WNS %.1f ps" $mode $kind $corner $clock $worst]
      }
    }
    if {[llength $faults] > 0 && $kind eq "hold"} {
      report_checks -path_delay min -fields {slew cap} -digits 1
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
