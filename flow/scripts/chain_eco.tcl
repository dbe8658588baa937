# Partition ECO on the routed database

read_db $::env(CHAIN_ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clear_touch { inst } {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  return $touch
}

# Shared levels of the clock tree to SLVT. Every register and SRAM is
# reached through one root, one trunk buffer and one branch head, so the
# swap moves all arrivals alike: insertion falls, skew and the margins
# between registers stay. The cells differ from their LVT twins only in
# the implant, so the routing stands.
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^clock_(root|trunk)_[0-9]+$|^clock_.*_head(_[0-9]+)?$} [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regsub {_L$} $master {_SL} twin] } {
    utl::error FLW 971 "ECO: [$inst getName] is $master, not an LVT cell."
  }
  set touch [clear_touch $inst]
  $inst swapMaster [$db findMaster $twin]
  $inst setDoNotTouch $touch
  incr swapped
}
if { $swapped == 0 } {
  utl::error FLW 972 "ECO: no clock tree buffer found to swap."
}
puts "ECO: $swapped clock tree buffers swapped to SLVT"

# Everything placed stays put unless named below
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
set moved {}
set rerouted {}

# Leaf nets that span over CHAIN_ECO_LEAF_SPAN um broke the 60 ps clock
# slew at TT in chain-06 (69 ps on one of 80 um). Each gets a second leaf
# buffer for the half of its sinks furthest along its long side.
set span_limit [expr {$::env(CHAIN_ECO_LEAF_SPAN) * $dbu}]
set split 0
foreach net [$block getNets] {
  if { ![string match clock_*leaf_net_* [$net getName]] } {
    continue
  }
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $width + $height <= $span_limit } {
    continue
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]

  set name [$driver getName]
  set twin [odb::dbInst_create $block [$driver getMaster] ${name}_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  set feed [[$driver findITerm A] getNet]
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }

  # Each buffer at the middle of its group
  foreach {inst group} [list $driver $near $twin $far] {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    set touch [clear_touch $inst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $touch
    lappend moved $inst
  }
  lappend rerouted $net $twin_net $feed
  puts "ECO: [$net getName] spans [format %.1f [expr {($width + $height) / double($dbu)}]] um,\
    [llength $far] of [llength $sinks] sinks moved to ${name}_split"
  incr split
}
puts "ECO: $split leaf nets split"

# The SRAM clock leaves stand in the top row of their pin channels, whose
# rails drew 0.505% of drop on VDD in chain-06. They move down to the row
# beside the nearest VDD strap on M6, on the side they came from. In the
# row under the strap itself (up to chain-13), the head net could not reach
# their inputs past the strap and its vias in chain-14: detailed routing
# left 46 shorts of the head net with VDD and VSS on M5 and M6.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] == "M6" } {
      lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -integer -unique -index 0 $straps]
set row_height [expr {round(0.27 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if { ![string match clock_sram_leaf_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach strap $straps {
    if { $best == {} || abs([lindex $strap 0] - $y) < abs([lindex $best 0] - $y) } {
      set best $strap
    }
  }
  lassign $best centre bottom top
  if { $y >= $centre } {
    set row_y [expr {$core_bottom + int(ceil(($top - $core_bottom) / double($row_height))) * $row_height}]
  } else {
    set row_y [expr {$core_bottom + (int(floor(($bottom - $core_bottom) / double($row_height))) - 1) * $row_height}]
  }
  set touch [clear_touch $inst]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch $touch
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend rerouted [$iterm getNet]
    }
  }
  puts "ECO: [$inst getName] from y [format %.2f [expr {$y / double($dbu)}]] to [format %.2f [expr {$row_y / double($dbu)}]] um"
}

# Legalize only the new and moved cells
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute what changed
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend rerouted [$iterm getNet]
    }
  }
}
# The router can then find no access point on a pin beside a moved cell,
# on a net the ECO did not touch (DRT-1231 beside a split leaf's buffer,
# chain-09). The nets of every cell within 2 um of a moved one are routed
# again as well.
set reach [expr {2 * $dbu}]
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if { [$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1 } {
      continue
    }
    if { [[$other getMaster] isBlock] } {
      continue
    }
    foreach iterm [$other getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK} } {
        lappend rerouted [$iterm getNet]
      }
    }
  }
}
set rerouted [lsort -unique $rerouted]
puts "ECO: [llength $rerouted] nets routed again"
foreach net $rerouted {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
source $::env(FLOW_SCRIPTS)/eco_route.tcl
eco_access_nets
global_route -end_incremental
eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $markers > 0 } {
  utl::error FLW 973 "ECO: detailed routing left $markers violations."
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
