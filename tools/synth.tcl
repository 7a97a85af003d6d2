# Synthesis script

set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $env(THREADS)

# Read the slow corner
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $env(SYNTH_RC)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high $env(SYNTH_TIE_HIGH) -low $env(SYNTH_TIE_LOW) -per_port

# Read the RTL by its file list
set files {}
set list [open $env(SYNTH_FILE_LIST)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend files $line
  }
}
close $list
set rtl_options [list -top $top -ignore_assertions]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $files

# Keep every register of the RTL, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -seed $env(SEED)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist $netlist
