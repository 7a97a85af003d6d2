# Hand-off parasitics, one corner a session

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Give the vias the kit's resistance
# The technology LEF has none for its cut layers, so the extraction would
# take every via as a short. The kit's setRC.tcl lists them for the timer's
# estimates, in kilohms like its Liberty, and the database holds ohms.
set tech [ord::get_db_tech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    puts [format "Via %s: %.1f ohm" $name [expr {$kilohms * 1000.0}]]
  }
}
close $rc

# Extract with the corner's model of the rules
set corner $::env(CORNER)
define_process_corner -ext_model_index $::env(RC_MODEL) $corner
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
puts "Parasitics at $corner: $::env(SPEF) (model $::env(RC_MODEL) of $::env(RC_RULES))"
