# Top level, 1.15 GHz grade, layout flow

# Functional timing with scan_en left free, so that the flow buffers it and
# repairs hold on shift paths. Sign-off holds it by case analysis per mode.
source constraints/grade_1150.sdc
set scan_mode free
source constraints/bkr_top.common.sdc
