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
