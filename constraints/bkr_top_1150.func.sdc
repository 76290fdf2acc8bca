# Top level, 1.15 GHz grade, functional mode

source constraints/grade_1150.sdc
set scan_mode 0
source constraints/bkr_top.common.sdc
