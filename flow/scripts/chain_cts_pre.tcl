# Before the partition's clock tree

# The platform estimates clock wires at 51 ohm/um, almost three times M5,
# where the trunk and the branches run. Tree and repair see M5 instead.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net. The stock builder would put the eight
# SRAMs on a macro tree of their own, balanced apart from the registers
# that talk to them. chain_clock_tree.tcl hangs them on the register tree
# once that is built, with a set lead on it.
set ::chain_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 951 "Clock tree: [$inst getName] has no clock net."
  }
  lappend ::chain_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::chain_sram_clocks] SRAM clock pins off the clock net"

# The tree itself, then nothing left for the stock builder to do
source $::env(FLOW_SCRIPTS)/chain_clock_tree.tcl
set_cts_config -skip_nets clk
