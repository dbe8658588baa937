# Global route of the placed top, for its congestion and timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

# A placed top with overflow takes about an hour at the router's 50
# rounds; TOP_GRT_ROUNDS bounds it for the congestion map alone
set rounds 50
if { [info exists ::env(TOP_GRT_ROUNDS)] } {
  set rounds $::env(TOP_GRT_ROUNDS)
}
set start [clock seconds]
global_route -congestion_iterations $rounds -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/top_global_route_congestion.rpt
puts "Global route: [expr {[clock seconds] - $start}] s, $rounds rounds at most"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

write_guides $::env(RESULTS_DIR)/top_global_route.guide
