# Top, function mode

set core_period 909
set fabric_period 1250
set tck_period 40000
set scan_shift 0
source constraints/rce_top.sdc
