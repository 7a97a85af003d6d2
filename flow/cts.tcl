# Clock tree and repair

source flow/load.tcl

# Buffer the inputs that still meet logic
# Sign-off wants a buffer, an inverter or a register behind every port that
# switches, and placement repair left a few inputs on plain gates.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  set gates 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
      incr gates
    }
  }
  if {$gates > 0} {
    # Bus brackets in a new instance name break the parasitics' name mapping
    set plain [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${plain}_buffer -net_name ${plain}_buffered
    puts "Port $name: buffered in front of $gates gates"
  }
}

# Price clock wires on the tree's own layers
set_routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree
# The skew limit keeps the builder from trading skew for slack, because the
# port budgets count from the registers' mean clock arrival and every port
# register must stay close to it.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew

# Read the constraints again behind the tree
# With ::clock_tree_built set, the SDC counts the port delays from the
# registers' mean clock arrival, so it is read again once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Repair limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/6_cts.odb

set stage 6_cts
source flow/stage_report.tcl
