# Clock tree insertion delay and skew

set check "clock_tree/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : {design}}]"

proc fault {message} {
  upvar #0 faults faults
  lappend faults $message
  puts "  FAULT: $message"
}

set faults {}
set status [catch {
  # Read the technology, cells and macros
  set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)]
  if {[info exists ::env(MACRO_LEFS)]} {
    lappend lefs {*}$::env(MACRO_LEFS)
  }
  foreach lef $lefs {
    puts "read LEF $lef"
    read_lef $lef
  }
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  puts "read database $::env(DB)"
  if {![file exists $::env(DB)]} {
    error "no database $::env(DB)"
  }
  read_db $::env(DB)
  puts "read constraints $::env(SDC)"
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Take parasitics from the SPEF where there is one, else from placement
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "read parasitics $::env(SPEF)"
    read_spef $::env(SPEF)
  } else {
    puts "parasitics estimated from placement"
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # Measure the tree's own delays
  # The constraints' derates are set to 1 so that the figures are those of
  # the tree, as built.
  foreach edge {-early -late} {
    set_timing_derate $edge -cell_delay 1.0
    set_timing_derate $edge -net_delay 1.0
  }

  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set on_root 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set pin_name [get_full_name $pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend registers $pin
      set net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        incr on_root
      }
    }
    if {[llength $registers] == 0} {
      fault "$name reaches no register"
      continue
    }

    # Report each corner's insertion delay at the registers
    # A register's figure is the late arrival of a rising edge at its clock
    # pin. Where the tree inverts the clock, that edge starts at the clock's
    # fall, half a period in.
    set pattern [string map {. \\.} $name]
    set half_period [expr {[get_property $clock period] / 2}]
    foreach corner {ss ff} {
      set times {}
      set missing 0
      foreach pin $registers {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($pattern \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
          lappend times $late
        } elseif {[regexp "\\($pattern v\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
          lappend times [expr {$late - $half_period}]
        } else {
          incr missing
        }
      }
      if {[llength $times] == 0} {
        fault "$name has no arrival at its registers at [string toupper $corner]"
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s at %s: insertion delay %.1f min, %.1f mean, %.1f max ps; skew %.1f ps over %d registers" \
        $name [string toupper $corner] $low $mean $high [expr {$high - $low}] [llength $times]]
      if {$missing > 0} {
        fault "$name reaches $missing registers at [string toupper $corner] with no rising edge at the clock pin"
      }
    }

    # Fail a clock whose registers hang on its port
    if {$on_root == [llength $registers]} {
      fault "$name has no tree: all [llength $registers] registers are on the port's net"
    } elseif {$on_root > 0} {
      fault "$name leaves $on_root of [llength $registers] registers on the port's net"
    }
  }
} error]

if {$status} {
  puts "CHECK FAIL $check: cannot run: $error"
  exit 1
}
if {[llength $faults] > 0} {
  set more [expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more faults above)" : ""}]
  puts "CHECK FAIL $check: [lindex $faults 0]$more"
  exit 1
}
puts "CHECK PASS $check"
