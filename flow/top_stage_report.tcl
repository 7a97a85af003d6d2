# Top reports after the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}

# Count the top's own cells
set cells 0
set cell_area 0.0
set flops 0
set clock_buffers 0
set taps 0
set fillers 0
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
  if {$name in $filler_cells} {
    incr fillers
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(S?DFF|SDF)} $name]} {
    incr flops
  }
  if {$name eq $clock_buffer && [string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
lappend lines [format "cells of the top's own %d (flops %d, clock buffers %d), area %.1f um2; taps %d; fillers %d; macros %d" \
  $cells $flops $clock_buffers $cell_area $taps $fillers $macros]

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

# Return the clock arrival at a pin, midway between early and late
proc pin_arrival {pin scene} {
  set clock [lindex [get_property [get_pins $pin] clocks] 0]
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Measure each clock's insertion delay at the registers
# The sign-off helper takes each pin midway between early and late, as the
# port budgets do. Macros are no sinks there and are listed apart.
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {scene pins} [::clock_arrival::sinks $name] {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%s at %s: insertion delay %.1f ps mean (%.1f to %.1f), spread %.1f ps over %d registers" \
      $name [string toupper $scene] [::clock_arrival::mean $pins] $low $high [expr {$high - $low}] [llength $times]]
  }
  foreach scene {ss ff} {
    with_output_to_variable text [list report_clock_skew -setup -clocks $name -scenes $scene -include_internal_latency -digits 1]
    if {[regexp {([-0-9.]+)\s+setup skew} $text -> skew]} {
      lappend lines [format "%s at %s: setup skew %.1f ps, tiles' own latency and uncertainty included" $name [string toupper $scene] $skew]
    }
  }
}

# Measure the clock arrival at the macros' clock pins
# A tile's pin should lead the top's registers by the tile's own insertion
# delay, an SRAM's pin should meet them.
foreach {pattern pin} [list rce_tile core_clk $sram_pattern $sram_clock_pin] {
  foreach scene {ss ff} {
    set times {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set time [pin_arrival "[$inst getName]/$pin" $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    if {[llength $times] > 0} {
      lappend lines [format "%s clock pins at %s: %.1f to %.1f ps over %d" $pattern [string toupper $scene] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }
}

# Measure the scan_en tree
# Buffers and inverters are followed down to the pins that they reach.
set scan_enable [[$block findBTerm scan_en] getNet]
set front [list $scan_enable]
set tree_cells 0
set sinks 0
set levels 0
while {[llength $front] > 0} {
  incr levels
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr tree_cells
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  set front $next
}
lappend lines "scan_en tree: $tree_cells buffers in [expr {$levels - 1}] levels, [llength [$scan_enable getITerms]] pins on the port's net, $sinks pins reached"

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
report_clock_skew -setup -include_internal_latency -digits 1 > $reports/${stage}_skew.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/${stage}_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/${stage}_latency.txt
