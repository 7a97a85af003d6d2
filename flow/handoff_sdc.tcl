# Hand-off constraints of one mode at one corner

# Read the cells' and macros' LEFs as well
# The mean clock arrival leaves the macros out, and finds them among the
# LEF's blocks; without a database it would count the SRAMs' clock pins.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# Free the clock gates' test enables in scan shift
# OpenSTA passes no rising edge through an integrated clock gate whose test
# enable is held at 1, so the registers behind it would go untimed and drop
# out of the mean clock arrival. In a mode that holds the test enables at 1,
# the pins are declared don't-care before the mode is read, so that the
# gates pass the clock as they do in the chip.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"]
set test_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $::env(CLOCK_GATE_TEST_PIN)"]
if {$::env(FREE_TEST_ENABLES)} {
  set_logic_dc $test_pins
  puts "Test enables of [llength $test_pins] clock gates declared don't-care"
}

# Read the mode behind the clock tree
# The port delays count from the register nearest the mean clock arrival at
# this corner, which is why each corner has an SDC of its own.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Stop where a test enable is still held at 1
foreach pin $test_pins {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    error "mode $::env(MODE) holds [get_full_name $pin] at 1, and the gate passes no rising edge: free the test enables in this mode"
  }
}

# Write it resolved
write_sdc -no_timestamp $::env(OUT)
puts "Constraints of $::env(DESIGN) in mode $::env(MODE) at $::env(CORNER): $::env(OUT), from $::env(SDC)"
