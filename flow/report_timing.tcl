# Timing report of a stage

source flow/stage_timing.tcl

# Summarize and list the worst paths of each check
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1
report_design_area
