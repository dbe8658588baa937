# Global route: repair setup as the stock flow does, then hold for at most
# TOP_GRT_HOLD_PASSES passes, a pass going once over the endpoints that
# fail (on a copy of the partition's tree database with 60 ps of hold
# uncertainty, -max_passes 3 ended after 3,790 repairs at 3,795 failing
# endpoints). In top-15 the stock call brought hold from
# 922 endpoints at -35.9 ps down to one endpoint at -4.5 ps and then added
# and removed buffers there for 50 minutes without end; what a bounded
# repair leaves goes to the routed ECO (make top-eco), which repairs hold
# on extracted parasitics at both corners.
if { [info commands csm_stock_repair_timing_helper] == "" } {
  rename repair_timing_helper csm_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  csm_stock_repair_timing_helper -setup {*}$args
  csm_stock_repair_timing_helper -hold -max_passes $::env(TOP_GRT_HOLD_PASSES) {*}$args
}
