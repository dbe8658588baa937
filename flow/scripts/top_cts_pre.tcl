# Before the top's clock trees

# The platform estimates clock wires at 51 ohm/um. Clock nets above the
# leaves route on TOP_CLOCK_LAYERS alone (top_grt_pre.tcl), so tree and
# repair see those layers, horizontal and vertical.
set_wire_rc -clock -layers $::env(TOP_CLOCK_LAYERS)

# Profile SRAM clock pins off the clock net. The stock builder would put
# them on one macro tree with the partitions, balanced apart from the
# registers that talk to them. top_clock_tree.tcl hangs them on the
# register tree with a set lead.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_256x256" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 960 "Clock tree: [$inst getName] has no clock net."
  }
  lappend ::top_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::top_sram_clocks] SRAM clock pins off the clock net"

# Trunks and roots; the flow's builder then takes the nets that
# top_clock_tree.tcl names
source $::env(FLOW_SCRIPTS)/top_clock_tree.tcl
