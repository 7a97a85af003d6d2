# Tile static IR drop from its own supply pins

# The top's drop analysis gives each tile the power density over its box;
# the tile draws the same here, spread over its cells by area.
source flow/top_settings.tcl
set out $::env(IR_DIR)
file mkdir $out

define_corners tt
foreach lib $::env(TT_LIBS) {
  read_liberty -corner tt $lib
}
puts "read database $::env(DB)"
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Share out the power
set area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
set total [expr {$power_density * $area * 1e-6}]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0 -corner tt
    continue
  }
  set inst_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  lappend cells [$inst getName] $inst_area
  set cell_area [expr {$cell_area + $inst_area}]
}
foreach {name inst_area} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$total * $inst_area / $cell_area}] -corner tt
}
puts [format "power: %.2f mW over the %.1f um2 box (%.2f W/mm2), %d cells" \
  [expr {$total * 1e3}] $area $power_density [expr {[llength $cells] / 2}]]

# Feed each net along its pins, a source every micron
foreach net {VDD VSS} {
  set sources [file join $out tile_$net.sources]
  set file [open $sources w]
  set count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
        set steps [expr {max(1, int($length))}]
        for {set step 0} {$step < $steps} {incr step} {
          set at [expr {($step + 0.5) * $length / $steps}]
          set x [expr {$along_x ? $x0 + $at : ($x0 + $x1) / 2}]
          set y [expr {$along_x ? ($y0 + $y1) / 2 : $y0 + $at}]
          puts $file [format "%.4f, %.4f, %.4f, %.3f" $x $y $size [expr {$net eq "VDD" ? $supply_mv / 1e3 : 0.0}]]
          incr count
        }
      }
    }
  }
  close $file
  if {$count == 0} {
    error "$net has no pin shapes"
  }

  # Take the worst drop at the cells' pins
  set voltages [file join $out tile_$net.csv]
  analyze_power_grid -net $net -corner tt -vsrc $sources -voltage_file $voltages
  set worst 0.0
  set pins 0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_mv - 1e3 * $volts : 1e3 * $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $file
  puts [format "tile drop %s: %.3f mV worst over %d pins, fed at %d points" $net $worst $pins $count]
}
