# After the top's clock trees

source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
set_propagated_clock [all_clocks]
top_clock_balance cts

# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# From the tree on, repair aims at TOP_MAX_TRANSITION under sign-off's
# 320 ps, as the partition's SDC does for its flow; the SDC written at the
# end of this stage carries it to global route. top-13, repaired against
# the kit's own limits, left 226 pins over 320 ps at SS after extraction.
if { [info exists ::env(TOP_MAX_TRANSITION)] } {
  set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]
}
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
