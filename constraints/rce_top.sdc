# Top constraints, all modes

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks {fabric_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk tck}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Test mode
# Hold scan_en and test_mode at the mode's values: both 0 in function and
# memory test, both 1 in scan shift.
set_case_analysis $scan_shift [get_ports {scan_en test_mode}]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# The budgets are the specification's at 909 ps and 1.25 ns, kept as shares
# of the period, so that the shift mode's slower clocks keep the same shares.
set stream_in_budget [expr {480.0 / 909.0 * $core_period}]
set stream_out_budget [expr {455.0 / 909.0 * $core_period}]
set axi_budget [expr {625.0 / 1250.0 * $fabric_period}]

# Input stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $stream_in_budget [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core_outside -max $stream_out_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set_output_delay {*}$core_outside -max $stream_out_budget [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max $stream_in_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AXI4 read master
set fabric_outside [at_mean_arrival fabric_clk]
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$fabric_outside -max $axi_budget $axi_inputs
set_input_delay {*}$fabric_outside -min 0 $axi_inputs
set_output_delay {*}$fabric_outside -max $axi_budget $axi_outputs
set_output_delay {*}$fabric_outside -min 0 $axi_outputs

# TAP
# TMS and TDI change on the falling edge of tck and are sampled on the rising
# edge, so they arrive half a period after the rising edge. TDO leaves on the
# falling edge and the next device samples it on the rising edge; its delay
# counts from the falling edge, so the outside gets half a period.
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -clock_fall -max [expr {0.5 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]

# Scan ports
# Each chain stays within one clock domain, so each scan port is timed
# against its own chain's clock alone, with half the period outside. Ports 0
# to 195 carry the tiles' 96 chains and the top's 100 core chains, ports 196
# to 203 the top's 8 fabric chains (the interface's scan port table).
set scan_fabric_first 196
set scan_chains 204
proc scan_port_range {name first last} {
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports "$name\[$index\]"
  }
  return [get_ports $ports]
}
set core_scan_inputs [scan_port_range scan_in 0 [expr {$scan_fabric_first - 1}]]
set core_scan_outputs [scan_port_range scan_out 0 [expr {$scan_fabric_first - 1}]]
set fabric_scan_inputs [scan_port_range scan_in $scan_fabric_first [expr {$scan_chains - 1}]]
set fabric_scan_outputs [scan_port_range scan_out $scan_fabric_first [expr {$scan_chains - 1}]]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# Resets
# core_rst_n and fabric_rst_n are asserted at any time and released through
# synchronizers in each domain that they clear. Either one clears both halves
# of the asynchronous FIFOs and forces the handshake outputs inactive, so both
# are bounded by the core period from the pin and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# trst_n clears the TAP at any time, asynchronously to tck, so it is bounded
# by half the tck period from the pin and has no hold check.
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock domain crossings
# The core and fabric domains meet in two asynchronous FIFOs whose Gray
# pointers and reset levels pass through synchronizers. Each crossing path is
# held to the core period, the faster of the two, so that a pointer bit stays
# within one capture cycle, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# tck and core_clk meet only through synchronized levels (BIST start, BIST
# status), so their crossings are held to the core period and have no hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
