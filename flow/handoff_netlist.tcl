# Hand-off netlists

read_db $::env(DB)
set block [ord::get_db_block]

# Find the physical cells
# Fill, taps and decaps have no signal pin, so they are left out of the
# logical netlist and kept in the one with supplies.
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
    puts "Physical cell $name: $count"
  }
}

# Write both netlists
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
puts "Netlists of [$block getName]: $::env(NETLIST), and $::env(PHYSICAL_NETLIST) with supplies and physical cells"
