# Top level, scan shift

source constraints/part.sdc
set core_period 10000
set ring_period 10000
set scan_mode 1
source constraints/bkr_top.common.sdc
