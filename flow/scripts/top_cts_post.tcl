# After the top's clock trees

source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
top_clock_report cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_clock_report repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
