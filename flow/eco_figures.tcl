# ECO figures

# Return each check's worst slack, total negative slack and count of ends
# under its margin at each corner, all in ps, and the counts of limit misses
# An end within 0.1 ps of its margin counts as meeting it, because the same
# layout, written and read again, times up to 0.03 ps apart.
proc timing_figures {setup_margin hold_margin} {
  set figures {}
  foreach {check delay margin} [list setup max $setup_margin hold min $hold_margin] {
    foreach scene {ss ff} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack] * 1e12}]
      }
      set short [llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$margin - 0.1}]]]
      dict set figures "$check [string toupper $scene]" [list $worst $total $short]
    }
  }
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  return $figures
}

# Return the kinds that miss: setup, hold, limits
proc misses {figures} {
  set kinds {}
  foreach check {setup hold} {
    foreach corner {SS FF} {
      if {[lindex [dict get $figures "$check $corner"] 2] > 0 && $check ni $kinds} {
        lappend kinds $check
      }
    }
  }
  if {[tcl::mathop::+ {*}[dict get $figures limits]] > 0} {
    lappend kinds limits
  }
  return $kinds
}

# Print the figures under a title
proc print_figures {title figures} {
  puts $title
  foreach key {{setup SS} {setup FF} {hold SS} {hold FF}} {
    lassign [dict get $figures $key] worst total short
    puts [format "  %s: WNS %.1f ps, TNS %.1f ps, %d ends under the margin" $key $worst $total $short]
  }
  puts "  slew, capacitance and fanout misses: [join [dict get $figures limits] {, }]"
}

# Return a cell's master, place and orientation
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Return the state of every standard cell by name
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict set states [$inst getName] [cell_state $inst]
    }
  }
  return $states
}

# Write the changed cells and the figures before and after to the log and a file
proc write_eco_summary {path rounds start end before after setup_margin hold_margin} {
  set added 0
  set resized 0
  set moved 0
  set removed 0
  dict for {name state} $end {
    if {![dict exists $start $name]} {
      incr added
    } elseif {[lindex [dict get $start $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $start $name] ne $state} {
      incr moved
    }
  }
  foreach name [dict keys $start] {
    if {![dict exists $end $name]} {
      incr removed
    }
  }

  set lines {}
  if {$rounds == 0} {
    lappend lines "no change: no end misses setup by $setup_margin ps or hold by $hold_margin ps, and no pin misses a limit"
  } else {
    lappend lines "$rounds rounds: $added cells added, $resized resized, $moved moved, $removed removed"
    set left [misses $after]
    if {[llength $left] > 0} {
      lappend lines "still missing after $rounds rounds: [join $left {, }]"
    }
  }
  lappend lines [format "%-9s %10s %10s %6s %10s %10s %6s" check "WNS before" "TNS before" short "WNS after" "TNS after" short]
  foreach key {{setup SS} {setup FF} {hold SS} {hold FF}} {
    lappend lines [format "%-9s %10.1f %10.1f %6d %10.1f %10.1f %6d" $key {*}[dict get $before $key] {*}[dict get $after $key]]
  }
  lappend lines "times in ps; short counts the ends over 0.1 ps under the margin, $setup_margin ps for setup and $hold_margin ps for hold"
  lappend lines "slew, capacitance and fanout misses: [join [dict get $before limits] {, }] before,\
    [join [dict get $after limits] {, }] after"

  set file [open $path w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
