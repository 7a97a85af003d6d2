# Scan chain stitching

source flow/load.tcl
source flow/scan_cells.tcl

set block [ord::get_db_block]
set max_chain 400

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains [llength [get_ports scan_in*]]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
puts "Scan stitch: [llength $flops] flops in $chains chains of at most $length"
if {$length > $max_chain} {
  error "chains of $length flops are longer than $max_chain"
}

# Return the net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the net of a port
proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Stitch each chain within its own column of the die
# The flops are cut by x into one column a chain. Each chain climbs the west
# half of its column and comes back down the east half, so that both of its
# ends lie near the south edge, where its pins are.
set scan_enable [port_net scan_en]
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {([llength $column] + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [concat $up $down] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
    set previous [pin_net $inst QN]
  }

  # End the chain on its scan_out pin, in place of what drove it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "Scan stitch: chain $chain has [llength $column] flops"
}

# Remove the tie that held the scan pins low
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
}

# Trace every chain from its scan_in pin to its scan_out pin
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set end_net [port_net "scan_out\[$chain\]"]
  set count 0
  while {$net ne $end_net} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $count > $max_chain} {
      error "chain $chain breaks after $count flops"
    }
    incr count
    set net [[$next findITerm QN] getNet]
  }
  puts "Scan trace: chain $chain runs through $count flops to scan_out\[$chain\]"
}

write_db $build/5_2_stitch.odb
