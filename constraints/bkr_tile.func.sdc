# Lane tile, functional mode

source constraints/part.sdc
set scan_mode 0
source constraints/bkr_tile.common.sdc
