# Top static IR drop

set with_typical 1
source flow/top_load.tcl
source flow/top_bumps.tcl

# Settings to try, read over the top's layout settings
if {[info exists ::env(IR_SETTINGS)] && $::env(IR_SETTINGS) ne ""} {
  source $::env(IR_SETTINGS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Build the grid again from the settings, on this database's placement, so
# that a change of the grid can be judged without a new placement.
if {[info exists ::env(IR_REGRID)] && $::env(IR_REGRID)} {
  source flow/top_notch.tcl
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
    # The pins that the finish stage puts on the straps' ends
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source flow/top_grid.tcl
}

# Sheet resistance of each layer and resistance of each cut, which the kit's
# technology file leaves out
dict for {layer ohms} $ir_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# Share out the power
# With IR_POWER, each cell draws the power that a power report gives for it
# (a table of instance and total watts, in its last column), each tile the
# power of IR_TILE_MW, and each SRAM the power that the sign-off assumes for
# it. Without, the die draws the power density over its area: each tile
# its share by area, each SRAM its assumed power, and the top's cells the
# rest, by cell area.
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
set total [expr {$power_density * $die_area * 1e-6}]
set limits [open signoff/rce_top.limits.toml]
regexp {macro_mw\s*=\s*\{([^\}]*)\}} [read $limits] -> entries
close $limits
set sram_power {}
foreach {name value} [string map {= { } , { }} $entries] {
  dict set sram_power $name [expr {$value * 1e-3}]
}
set report_power {}
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  set file [open $::env(IR_POWER)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set report_power [lindex $fields 0] [lindex $fields end]
  }
  close $file
  set tile_power [expr {$::env(IR_TILE_MW) * 1e-3}]
}
set cells {}
set cell_area 0.0
set macro_power 0.0
set cell_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[dict exists $sram_power [$master getName]]} {
    set power [dict get $sram_power [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner tt
    set macro_power [expr {$macro_power + $power}]
  } elseif {[$master isBlock]} {
    set power [expr {[dict size $report_power] ? $tile_power : $power_density * $area * 1e-6}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner tt
    set macro_power [expr {$macro_power + $power}]
  } elseif {[dict size $report_power]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $report_power $name] && [dict get $report_power $name] > 0} {
      set power [dict get $report_power $name]
      set_pdnsim_inst_power -inst [$inst getName] -power $power -corner tt
      set cell_power [expr {$cell_power + $power}]
    }
  } else {
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[dict size $report_power]} {
  set total [expr {$macro_power + $cell_power}]
  set power_density [expr {$total / $die_area * 1e6}]
} else {
  set cell_power [expr {$total - $macro_power}]
  foreach {inst area} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * $area / $cell_area}] -corner tt
  }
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
