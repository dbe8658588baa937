# After the partition's clock tree

source $::env(FLOW_SCRIPTS)/chain_clock_latency.tcl

# A buffer ahead of each scan output: the stitched chains end on their
# lockup latches right at the pins, and every port must meet a buffer.
# The latch moves to a new net and the buffer drives the port's own.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] || [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $buffer_master ${name}buffer]
    set feed [odb::dbNet_create $block ${name}buffer_feed]
    $iterm disconnect
    $iterm connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    puts "Scan output: [$bterm getName] buffered after [[$iterm getInst] getName]"
  }
}
global_connect

# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(CHAIN_SDC)
estimate_parasitics -placement
chain_clock_report cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

chain_clock_report repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
