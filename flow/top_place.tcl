# Top placement

source flow/top_load.tcl
source flow/top_notch.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place with the tiles aside, so that the notch stages can use the notches
set tiles [tiles_aside $block]

# Global placement
# The clock is still ideal. A slew like that of the tree to come keeps the
# flops' clock-to-output times honest.
set_clock_transition $ideal_clock_slew [all_clocks]
global_placement -timing_driven -routability_driven -density $place_density -random_seed $::env(SEED)

# Slew, load and fanout repair, which also builds the scan_en tree
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement -random_seed $::env(SEED)

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Put the tiles back
# Every cell in a notch, of the notch stage or added by repair, is then fixed
# and kept from resizing, because later legalizing sees each tile as its
# whole box and would move it out.
tiles_back $tiles
set boxes {}
foreach {inst x y status} $tiles {
  lappend boxes [$inst getBBox]
}
set notch_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach tile $boxes {
    if {[$box xMin] < [$tile xMax] && [$box xMax] > [$tile xMin] && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lappend notch_cells $inst
      break
    }
  }
}
puts "Notches: [llength $notch_cells] cells fixed in place"

# Setup repair again with the tiles' pins in place
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The legalizer's own check reads each tile as a box, so it reports the
# tiles over their notch rows. The outline check judges the notches.
if {[catch {check_placement -report_file_name $reports/5_place_check.json} message]} {
  puts "check_placement: $message"
}

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

# Count the top's own cells
set cells 0
set cell_area 0.0
set flops 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$name eq $tap_cell} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^S?DFF|^SDF} $name]} {
    incr flops
  }
}
set die [$block getDieArea]
set lines {}
lappend lines [format "die %.3f x %.3f um, %.0f um2" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]
lappend lines [format "cells of the top's own %d (flops %d), area %.1f um2; taps %d; macros %d" \
  $cells $flops $cell_area $taps $macros]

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
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/5_place_hold.txt
report_check_types -violators > $reports/5_place_limits.txt
