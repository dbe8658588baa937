# Global route: repair setup as the stock flow does, then hold for at most
# TOP_GRT_HOLD_PASSES passes, a pass going once over the endpoints that
# fail (on a copy of the partition's tree database with 60 ps of hold
# uncertainty, -max_passes 3 ended after 3,790 repairs at 3,795 failing
# endpoints). In top-15 the stock call brought hold from
# 922 endpoints at -35.9 ps down to one endpoint at -4.5 ps and then added
# and removed buffers there for 50 minutes without end; what a bounded
# repair leaves goes to the routed ECO (make top-eco), which repairs hold
# on extracted parasitics at both corners.
#
# The pass bound alone did not end it: in top-16's first attempt, on the
# same database, the repair reached that endpoint at its 110th iteration
# (one repair an iteration) and had nothing else left to repair
# by the 250th; by the 390th it had added 530 buffers, and the iterations
# then slowed to minutes each. TOP_GRT_HOLD_ITERATIONS bounds the
# iterations as well.
if { [info commands csm_stock_repair_timing_helper] == "" } {
  rename repair_timing_helper csm_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  csm_stock_repair_timing_helper -setup {*}$args
  csm_stock_repair_timing_helper -hold -max_passes $::env(TOP_GRT_HOLD_PASSES) \
    -max_iterations $::env(TOP_GRT_HOLD_ITERATIONS) {*}$args
}
