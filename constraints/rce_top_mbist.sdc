# Top, memory BIST mode

# The BIST multiplexers are selected by a register, not by a port, so the BIST
# paths to the SRAMs are timed together with the functional ones.
set core_period 909
set fabric_period 1250
set tck_period 40000
set scan_shift 0
source constraints/rce_top.sdc
