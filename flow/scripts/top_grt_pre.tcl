# Before the top's global route

# Clock nets above the leaves route on TOP_CLOCK_LAYERS alone. M6 and M7
# have nearly the same resistance (11.9 and 12.5 ohm/um against 19.3 to
# 46 on M2 to M5), so a clock wire keeps its delay whichever of the two
# the router gives it, and the tree's wire model holds. In top-16 the
# clock nets took M2 to M7, and the same tree's registers spread over
# 42.4 ps on placement parasitics and 116.9 ps routed. The leaf nets
# route with the signals, as the router does by default.
set clock_layers $::env(TOP_CLOCK_LAYERS)
set_routing_layers -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# The hold endpoints left under the margin after the repair, and the worst
# one's path with its clocks. No path property is read: on this OpenROAD
# build get_property on a path end gave slack in ps where seconds were
# expected, and the next call aborted the stage (top-21).
proc top_hold_report {} {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MARGIN) -format end
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
}

# The flow calls this once, after repair_design on global-route
# parasitics. The trees are balanced first, since setup and hold repair
# depend on the clock arrivals.
if { [info commands csm_stock_repair_timing_helper] == "" } {
  rename repair_timing_helper csm_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  if { $::env(TOP_GRT_BALANCE) } {
    top_clock_balance grt
  }
  top_clock_report grt
  csm_stock_repair_timing_helper -setup {*}$args
  # The buffer bound ends hold repair with an error (RSZ-0060) after the
  # buffers it counts are in; the stage goes on from there
  if { [catch { csm_stock_repair_timing_helper -hold -max_passes $::env(TOP_GRT_HOLD_PASSES) \
                  -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT) {*}$args \
                  -hold_margin $::env(TOP_GRT_HOLD_MARGIN) } failure] } {
    if { ![string match *RSZ-0060* $failure] } {
      error $failure $::errorInfo
    }
    puts "Hold repair: stopped at its bound of $::env(TOP_GRT_HOLD_BUFFER_PERCENT)% buffers"
  }
  top_hold_report
  top_clock_supplies
}

# Slew repair reads a wire model calibrated on the routed top. The
# platform's set_layer_rc is a fit over other designs; on top-18's routed
# base the long spine wires, which run in dense bundles, extracted 20% to
# 38% more capacitance than that fit gives for their routed length and
# layers, and 21 pins that global route's estimate left at 188 to 255 ps
# extracted at 321 to 380 ps (runs/top-18-slew.rst). repair_design alone
# sees the wire capacitance scaled by TOP_GRT_SLEW_C_SCALE; setup and hold
# repair and the trees' balancing keep the platform's model, since the
# clock nets run at double spacing and extract below the fit.
proc top_layer_rc { scale } {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set layers {}
  foreach line [split $text \n] {
    if { [regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr { $c * $scale }]
      lappend layers $layer
    }
  }
  if { [llength $layers] < 5 } {
    utl::error FLW 968 "Slew model: read [llength $layers] signal layers from setRC.tcl, not M2 to M7."
  }
}

if { [info commands csm_stock_repair_design_helper] == "" } {
  rename repair_design_helper csm_stock_repair_design_helper
}
proc ::repair_design_helper { } {
  set scale $::env(TOP_GRT_SLEW_C_SCALE)
  top_layer_rc $scale
  estimate_parasitics -global_routing
  puts "Slew repair: wire capacitance x$scale, [sta::max_slew_violation_count] pins over the limit before repair"
  csm_stock_repair_design_helper
  puts "Slew repair: [sta::max_slew_violation_count] pins over the limit after repair at x$scale"
  top_layer_rc 1.0
  estimate_parasitics -global_routing
  puts "Slew repair: [sta::max_slew_violation_count] pins over the limit on the platform's model"
}
