# Partition ECO, second round: setup, then hold, on the extracted database
# of the first

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental

# Setup by sizing alone, ahead of hold. In chain-13 the routed base read
# -3.8 ps on a fanout-100 net in u_exchange that detailed routing had
# slowed; sizing keeps every cell where it stands.
set setup_margin 15
if { [info exists ::env(CHAIN_ECO_SETUP_MARGIN)] } {
  set setup_margin $::env(CHAIN_ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -repair_tns 100 \
  -sequence sizeup,vt_swap -skip_last_gasp -verbose
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(CHAIN_ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Legalize only the new and resized cells, and reroute their nets
set added {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend added $inst
  }
}
puts "ECO: [llength $added] cells added or resized"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend rerouted $net
    }
  }
}
foreach net [lsort -unique $rerouted] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
source $::env(FLOW_SCRIPTS)/eco_route.tcl
eco_access_nets
global_route -end_incremental
eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_hold_drc.rpt
set report [open $::env(REPORTS_DIR)/6_0_eco_hold_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $markers > 0 } {
  utl::error FLW 974 "ECO: detailed routing left $markers violations after the setup and hold round."
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
