# Top, scan shift mode

set core_period 10000
set fabric_period 10000
set tck_period 40000
set scan_shift 1
source constraints/rce_top.sdc
