# Static drop of the top's grid at the floorplan, to compare grids before
# placement. It is an estimate for the floorplan only, not the sign-off
# figure, which comes from the final database with the workload's power.
#
#   GRID_ODB=... GRID_NET=VDD|VSS CHAIN_VIEWS=... [GRID_SOURCES=signoff/csm_top.bumps.toml] \
#   [PARTITION_MW=56.58] [SRAM_MW=5] openroad -exit -no_init scripts/grid_probe.tcl
#
# Only the hardened partitions and the profile SRAMs draw current, at the
# partition's signed-off power and the SRAM's floor; the spine's cells
# are removed. The bumps are the sources, as 1.6 um squares on M9 at the
# points of the bump file. Resistances are the flow's: the platform's
# set_layer_rc and the top's own for M8 and M9.

foreach name {GRID_ODB GRID_NET CHAIN_VIEWS} {
  if {![info exists ::env($name)]} {
    puts "grid_probe: $name is not set"
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sources_file [expr {[info exists ::env(GRID_SOURCES)] ? $::env(GRID_SOURCES) : "$root/signoff/csm_top.bumps.toml"}]
set partition_mw [expr {[info exists ::env(PARTITION_MW)] ? $::env(PARTITION_MW) : 56.58}]
set sram_mw [expr {[info exists ::env(SRAM_MW)] ? $::env(SRAM_MW) : 5.0}]
foreach file [list $::env(GRID_ODB) $sources_file] {
  if {![file exists $file]} {
    puts "grid_probe: no file $file"
    exit 1
  }
}

read_db $::env(GRID_ODB)
# The macros' Liberty views, so that the timer knows the instances whose
# power is set
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(CHAIN_VIEWS)/csm_chain_typical.lib
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Sheet and cut resistances from the flow's figures: set_layer_rc gives a
# layer in kohm per um of a minimum-width wire and a via in kohm a cut
proc layer_rc { file } {
  global tech
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        continue
      }
      set ohms [expr {$kohms * 1000.0}]
      if {$kind eq "layer"} {
        set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
      }
      $layer setResistance $ohms
    }
  }
  close $stream
}
layer_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
layer_rc $root/flow/scripts/top_final_pre.tcl
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(GRID_NET)]
if {$net eq "NULL"} {
  puts "grid_probe: no net $::env(GRID_NET)"
  exit 1
}

set drawn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    odb::dbInst_destroy $inst
    continue
  }
  set watts [expr {([$master getName] eq "csm_chain" ? $partition_mw : $sram_mw) / 1000.0}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr drawn
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# The net's own pins become wires, and the bumps become its only pin
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net grid_probe_source]
}
set pin [odb::dbBPin_create $port]
set stream [open $sources_file]
set rail ""
set points 0
while {[gets $stream line] >= 0} {
  if {[regexp {^(VDD|VSS) = } $line -> rail]} {
    continue
  }
  if {$rail eq $::env(GRID_NET) && [regexp {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half [expr {round(0.8 * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr points
  }
}
close $stream
if {!$points} {
  puts "grid_probe: no source points for $::env(GRID_NET) in $sources_file"
  exit 1
}
$pin setPlacementStatus FIRM
puts "grid_probe: $::env(GRID_NET), $drawn macros drawing, $points source points"
analyze_power_grid -net $::env(GRID_NET)
