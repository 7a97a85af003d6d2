# Reports after the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}

# Count cells by kind
set cells 0
set cell_area 0.0
set flops 0
set clock_buffers 0
set taps 0
set tap_area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP" || $name eq $tap_cell} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$name in $filler_cells} {
    incr fillers
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set shape_area [expr {$width * ([$die dy] / double($dbu) - $notch_width_share * $notch_height)}]
lappend lines [format "cells %d (flops %d, clock buffers %d), area %.1f um2; taps %d; fillers %d" \
  $cells $flops $clock_buffers $cell_area $taps $fillers]
lappend lines [format "utilization %.1f%% of the L-shaped area of %.1f um2" \
  [expr {100.0 * ($cell_area + $tap_area) / $shape_area}] $shape_area]

# Sum the slack of each clock at one corner
proc clock_slacks {delay scene} {
  set result {}
  foreach clock [all_clocks] {
    dict set result [get_name $clock] [list 1e30 0.0 0]
  }
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set clock [$end endpoint_clock]
    if {$clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    lassign [dict get $result $name] worst total failing
    set slack [expr {[$end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set result $name [list $worst $total $failing]
  }
  return $result
}

foreach {check delay scene} {setup max ss setup max ff hold min ss hold min ff} {
  dict for {clock figures} [clock_slacks $delay $scene] {
    lassign $figures worst total failing
    lappend lines [format "%s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing ends" \
      $check [string toupper $scene] $clock $worst $total $failing]
  }
}

# Measure the clock latency at the registers at each corner
# The sign-off helper takes each pin midway between early and late, as the
# port budgets do.
dict for {scene pins} [::clock_arrival::sinks core_clk] {
  set times [dict values $pins]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend lines [format "clock at %s: insertion delay %.1f ps mean (%.1f to %.1f), spread %.1f ps over %d registers" \
    [string toupper $scene] [::clock_arrival::mean $pins] $low $high [expr {$high - $low}] [llength $times]]
}
foreach scene {ss ff} {
  with_output_to_variable text [list report_clock_skew -setup -scenes $scene -digits 1]
  if {[regexp {([-0-9.]+)\s+setup skew} $text -> skew]} {
    lappend lines [format "setup skew at %s: %.1f ps, uncertainty included" [string toupper $scene] $skew]
  }
}

# Count the scan_en loads
set scan_enable [[$block findBTerm scan_en] getNet]
lappend lines "scan_en drives [llength [$scan_enable getITerms]] pins"

set report [open $reports/$stage.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/${stage}_hold.txt
report_check_types -violators > $reports/${stage}_limits.txt
report_clock_skew -setup -digits 1 > $reports/${stage}_skew.txt
report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
