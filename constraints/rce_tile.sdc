# Scoring tile constraints

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan mode
# Hold scan_en at the mode's value so that only the shift or only the capture
# paths of the scan flops are timed.
set_case_analysis $scan_shift [get_ports scan_en]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]
# Limit the slew that leaves the tile, because the top's pin registers see it
set_max_transition 80 [all_outputs]

# Pin budgets
# Every tile port is registered at the pin on both sides, and the partition
# budget gives 60% of the period to the top and 40% to the tile. The top's
# share is the port delay here: 0.6 x 909 = 545.4 ps in function.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set pin_budget [expr {0.6 * $core_period}]
set_input_delay {*}$outside -max $pin_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $pin_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
