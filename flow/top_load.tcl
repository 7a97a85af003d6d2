# Top libraries, design and constraints

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports
source flow/top_settings.tcl

# Technology with the OVERLAP layer, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Setup at the slow corner, hold at the fast one too
set corners {ss ff}
if {[info exists with_typical] && $with_typical} {
  lappend corners tt
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Design
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design rce_top
}

# Constraints
read_sdc $::env(SDC)
# The flow times scan_en and test_mode as free inputs, so that the shift
# paths get hold repair in the same run as the function.
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $routing_layers
}
