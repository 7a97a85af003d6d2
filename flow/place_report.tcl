# Placement reports

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
set cells 0
set cell_area 0.0
set flops 0
set taps 0
set tap_area 0.0
array set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP" || $name eq $tap_cell} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    incr flavors($flavor)
  }
}
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set shape_area [expr {$width * ([$die dy] / double($dbu) - $notch_width_share * $notch_height)}]
set lines {}
lappend lines [format "cells %d (flops %d), area %.1f um2; taps %d, %.1f um2" $cells $flops $cell_area $taps $tap_area]
lappend lines [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
  $flavors(L) $flavors(R) $flavors(SL) [expr {100.0 * $flavors(SL) / $cells}]]
lappend lines [format "width %.3f um, L-shaped area %.1f um2, utilization %.1f%%" \
  $width $shape_area [expr {100.0 * ($cell_area + $tap_area) / $shape_area}]]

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

estimate_parasitics -placement
foreach {check delay scene} {setup max ss hold min ss hold min ff} {
  dict for {clock figures} [clock_slacks $delay $scene] {
    lassign $figures worst total failing
    lappend lines [format "%s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing ends" \
      $check [string toupper $scene] $clock $worst $total $failing]
  }
}

# scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
lappend lines "scan_en drives [llength [$scan_enable getITerms]] pins after repair"

set report [open $reports/5_place.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $reports/5_place_setup.txt
report_checks -path_delay max -scenes ss -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/5_place_setup_registers.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/5_place_hold.txt
report_check_types -violators > $reports/5_place_limits.txt
