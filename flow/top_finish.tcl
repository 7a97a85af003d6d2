# Top fill and final views

source flow/top_load.tcl
source flow/top_notch.tcl

set block [ord::get_db_block]

# Take out the placement blockages
# The notch mouths' blockages keep the placer's and the repair's cells out
# of the mouths, and the bands along the tiles' pin edges and the reference
# SRAMs hold the placer to a lower density; all are done with once the top
# is routed. Left in, the mouths' blockages would keep fill out of the
# mouths, and the placement check would find the end taps of the notches'
# rows, which stand in them, outside the rows.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill every free site, the notches too
# The filler reads each tile as its whole box, so the tiles stand aside
# while it works, as in placement. Decap cells are left out, because they
# would come after routing and could crowd its wires.
set tiles [tiles_aside $block]
filler_placement $filler_cells
tiles_back $tiles

# Join the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the layout and the netlist
write_db $build/8_finish.odb
write_def $build/8_finish.def
write_verilog -remove_cells $filler_cells $build/8_finish.v

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_finish.spef
read_spef $build/8_finish.spef

# Read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set stage 8_finish
source flow/top_stage_report.tcl
