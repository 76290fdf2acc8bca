# Lane tile, scan shift

source constraints/part.sdc
set core_period 10000
set scan_mode 1
source constraints/bkr_tile.common.sdc
