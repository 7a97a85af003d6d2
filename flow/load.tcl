# Libraries, design and constraints

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports
source flow/$design.tcl

# Technology and cells
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Setup at the slow corner, hold at the fast one too
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}

# Design
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $design
}

# Constraints
read_sdc $::env(SDC)
# The flow times scan_en as a free input, so that the shift paths between
# neighbouring flops get hold repair in the same run as the function.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $routing_layers
}
