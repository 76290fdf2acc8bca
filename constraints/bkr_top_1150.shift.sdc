# Top level, 1.15 GHz grade, scan shift

source constraints/grade_1150.sdc
set core_period 10000
set ring_period 10000
set scan_mode 1
source constraints/bkr_top.common.sdc
