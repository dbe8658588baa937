# Top ECO on the routed database, on the extracted parasitics of each
# corner. TOP_ECO_MODE func repairs setup, then hold, with the flow's
# constraints; shift repairs hold alone with the shift mode's, where one
# tester clock drives clk, hclk and tck, so that the paths between them,
# excepted in the other modes, are timed. Only new and resized cells move;
# the nets whose pins they touch are routed again, the rest of the routing
# stands.

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(TOP_ECO_MODE)
if { $mode eq "func" } {
  load_design 6_1_fill.odb 6_1_fill.sdc
} elseif { $mode eq "shift" } {
  # load_design reads its SDC under the results folder: reach the shift
  # mode's file from there
  set up [lrepeat [llength [file split $::env(RESULTS_DIR)]] ..]
  set ::clock_tree_built 1
  load_design 6_1_fill.odb [file join {*}$up {*}[lrange [file split $::env(TOP_SHIFT_SDC)] 1 end]]
  set_propagated_clock [all_clocks]
} else {
  utl::error FLW 976 "ECO: TOP_ECO_MODE is func or shift, not $mode."
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
puts "ECO before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
if { $mode eq "func" } {
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence unbuffer,sizeup,swap,vt_swap,buffer \
    -skip_last_gasp -verbose
}
# At most TOP_ECO_HOLD_PASSES passes over the failing endpoints, and
# hold buffers up to TOP_ECO_HOLD_BUFFER_PERCENT of the instances: hold
# repair can add buffers on one endpoint without end (top-15, top-16),
# and only the buffer count is checked at each insertion
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_passes $::env(TOP_ECO_HOLD_PASSES) -max_buffer_percent $::env(TOP_ECO_HOLD_BUFFER_PERCENT) -verbose

# New and resized cells are legalised; the others stay where they are
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the changed cells lose their wires, to be routed again
proc eco_unroute { changed } {
  set rerouted {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend rerouted $net
      }
    }
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $rerouted
}
set rerouted [eco_unroute $changed]
puts "ECO: [llength $rerouted] nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${mode}_drc.rpt -verbose 1
set report [open $::env(REPORTS_DIR)/6_0_eco_${mode}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $markers > 0 } {
  utl::error FLW 975 "ECO: detailed routing left $markers violations ($mode)."
}

filler_placement $::env(FILL_CELLS)
# In top-13's ECO, global_connect at this point stopped on 'invalid command
# name "iterm"' with the loop variables of this script at global level;
# they now live in a procedure, and a failure shows its trace
if { [catch { global_connect } failure] } {
  puts $::errorInfo
  utl::error FLW 977 "ECO: global_connect failed: $failure"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
