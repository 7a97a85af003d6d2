# Read back a hand-off SDC, one mode at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Find the worst slack of each kind of check
set worst {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set kind [string map {{ } _} [$end check_role]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
}
if {[dict size $worst] == 0} {
  error "no timed path in $::env(DESIGN)"
}

# Write one line a kind, in ps
set result [open $::env(RESULT) w]
dict for {kind slack} $worst {
  puts $result [format "%s %.4f" $kind $slack]
  puts [format "%s %s at %s: worst %s slack %.4f ps" $::env(DESIGN) $::env(MODE) $::env(CORNER) $kind $slack]
}
close $result
