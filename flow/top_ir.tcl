# Top static IR drop

set with_typical 1
source flow/top_load.tcl
source flow/top_bumps.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# M8 and M9 have no resistance in the platform; the sign-off takes 0.01.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Share out the power
# The die draws the power density over its area. Each tile takes its share
# by area, each SRAM the power that the sign-off assumes for it, and the
# top's cells the rest, by cell area.
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
set total [expr {$power_density * $die_area * 1e-6}]
set limits [open signoff/rce_top.limits.toml]
regexp {macro_mw\s*=\s*\{([^\}]*)\}} [read $limits] -> entries
close $limits
set sram_power {}
foreach {name value} [string map {= { } , { }} $entries] {
  dict set sram_power $name [expr {$value * 1e-3}]
}
set cells {}
set cell_area 0.0
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[dict exists $sram_power [$master getName]]} {
    set power [dict get $sram_power [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner tt
    set macro_power [expr {$macro_power + $power}]
  } elseif {[$master isBlock]} {
    set power [expr {$power_density * $area * 1e-6}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner tt
    set macro_power [expr {$macro_power + $power}]
  } else {
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_power [expr {$total - $macro_power}]
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * $area / $cell_area}] -corner tt
}
puts [format "Power: %.1f mW over %.0f um2 (%.2f W/mm2): macros %.1f mW, top cells %.1f mW" \
  [expr {$total * 1e3}] $die_area $power_density [expr {$macro_power * 1e3}] [expr {$cell_power * 1e3}]]

# Feed each net at its bumps, as pads of the bump size
set bumps [bump_grid [$die dx] [$die dy] [expr {round($bump_pitch * $dbu)}] [expr {round($bump_size * $dbu)}]]
set budget [expr {$supply_mv * $drop_budget_pct / 100}]
set lines {}
foreach net {VDD VSS} {
  set sources [file join $build ir_$net.sources]
  set file [open $sources w]
  foreach bump $bumps {
    lassign $bump x y bump_net
    if {$bump_net eq $net} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $bump_size [expr {$net eq "VDD" ? $supply_mv / 1e3 : 0.0}]]
    }
  }
  close $file
  set voltages [file join $build ir_$net.csv]
  analyze_power_grid -net $net -corner tt -vsrc $sources -voltage_file $voltages

  # Worst drop over the top's cells and at each tile's pins
  set worst 0.0
  set tile_worst {}
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_mv - 1e3 * $volts : 1e3 * $volts}]
    set worst [expr {max($worst, $drop)}]
    if {[regexp {(u_tile[0-9]+)} [lindex $fields 0] -> tile]} {
      if {![dict exists $tile_worst $tile] || [dict get $tile_worst $tile] < $drop} {
        dict set tile_worst $tile $drop
      }
    }
  }
  close $file
  lappend lines [format "%s: worst drop %.2f mV (%.2f%% of %.0f mV), budget %.2f mV: %s" $net $worst \
    [expr {100 * $worst / $supply_mv}] $supply_mv $budget [expr {$worst <= $budget ? "met" : "missed"}]]
  foreach tile [lsort -dictionary [dict keys $tile_worst]] {
    set box [[$block findInst $tile] getBBox]
    set over 0
    foreach bump $bumps {
      lassign $bump x y bump_net
      if {$bump_net eq $net && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr over
      }
    }
    lappend lines [format "  %s: %.2f mV at its pins, %d %s bumps over it" $tile [dict get $tile_worst $tile] $over $net]
  }
}

set report [open $reports/ir.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
