# Scoring tile, function mode

set core_period 909
set scan_shift 0
source constraints/rce_tile.sdc
