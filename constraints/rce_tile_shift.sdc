# Scoring tile, scan shift mode

set core_period 10000
set scan_shift 1
source constraints/rce_tile.sdc
