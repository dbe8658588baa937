# Global route: repair setup as the stock flow does, then hold, with the
# pins of TOP_GRT_HOLD_SKIP left out of the hold repair there and timed
# again after it.
#
# In top-15, and again in top-16's first two attempts on the same
# database, the stock hold repair brought hold from 922 endpoints at
# -35.9 ps to one endpoint, u_profile/xc_data[89] (D), at -4.5 ps by its
# 250th iteration, and then kept adding buffers on that one path (530 by
# the 390th iteration), each iteration slower than the last, without
# gain; neither -max_passes 40 nor -max_iterations 350 ended it, as both
# are counted outside the repair of one endpoint. With those pins under a
# hold false path for the repair alone, the repair ends; the false path is
# removed right after it, before the flow writes the stage's SDC, so the
# pins are timed in every later stage, and the routed ECO (make top-eco)
# repairs what is left on extracted parasitics at both corners.
#
# With that pin left out, the third attempt brought every endpoint to
# +0.2 ps or better by its 250th iteration (387 buffers) and then stalled
# the same way on another, u_profile/g_command[1].data[143] (D), at +1.7 ps
# against the 12 ps margin (547 buffers by the 390th iteration). The
# A fourth attempt with hold buffers bounded at 1% of the instances
# stalled at the same place (547 buffers by the 390th iteration, as in
# every attempt), so that bound did not end it either. The hold repair
# here now aims at TOP_GRT_HOLD_MARGIN (0) instead of the flow's 12 ps:
# every endpoint reached that by the 250th iteration in the third and
# fourth attempts, before any stall. The routed ECO repairs to its own
# margin on extracted parasitics.

proc csm_find_pins { names } {
  set found {}
  foreach name $names {
    set cell_name [file dirname $name]
    set port [file tail $name]
    set hit 0
    foreach cell [get_cells -quiet -hierarchical [string map {[ ? ] ?} $cell_name]] {
      if { [get_full_name $cell] ne $cell_name } { continue }
      foreach pin [get_pins -of_objects $cell] {
        if { [get_property $pin lib_pin_name] eq $port } {
          lappend found $pin
          incr hit
        }
      }
    }
    if { $hit != 1 } {
      utl::error FLW 978 "TOP_GRT_HOLD_SKIP: $name matches $hit pins, not one"
    }
  }
  return $found
}

if { [info commands csm_stock_repair_timing_helper] == "" } {
  rename repair_timing_helper csm_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  csm_stock_repair_timing_helper -setup {*}$args
  set skip [csm_find_pins $::env(TOP_GRT_HOLD_SKIP)]
  if { [llength $skip] > 0 } {
    puts "Hold repair leaves out [llength $skip] pins: [get_full_name $skip]"
    set_false_path -hold -to $skip
  }
  csm_stock_repair_timing_helper -hold -max_passes $::env(TOP_GRT_HOLD_PASSES) \
    -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT) {*}$args \
    -hold_margin $::env(TOP_GRT_HOLD_MARGIN)
  if { [llength $skip] > 0 } {
    unset_path_exceptions -hold -to $skip
    report_checks -path_delay min -to $skip -format end
  }
}
