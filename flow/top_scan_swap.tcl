# Top scan flop swap

source flow/top_load.tcl
source flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Tie the scan pins low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap the flops of the core and fabric domains for their scan twins
# The TAP's flops run on tck and stay off the chains, and the reset
# synchronizers' flops have no twin.
set swapped 0
set kept 0
foreach clock {core_clk fabric_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      incr kept
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $tie_net
    [$scan_inst findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
}
global_connect
puts "Scan swap: $swapped flops of core_clk and fabric_clk replaced by their scan twins, $kept without a twin kept"

write_db $build/4_scan.odb
