# Top clock trees, built by placement

# clk runs from its port up the channel between the south partitions to
# the middle of the four partition clock pins, then as an H to each pin.
# The top's own registers hang on a register trunk from that middle point:
# leaves over small clusters of sinks, units over nearby leaves, and a
# few levels up to each clock gate and to the trunk. top_clock_balance.tcl
# then pads each unit until its registers switch with the partitions'
# registers. hclk and tck get the same from their own ports, delayed
# alike, because shift times all three clocks together. The stock
# builder gave 100 to 190 ps of skew inside one gated net here.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ORFS sources this inside a procedure, so what the procedures below
# share is global.
set ::top_repeater_master [$db findMaster $::env(TOP_CLOCK_REPEATER)]
set ::top_leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Units and the levels above them are SLVT: in LVT the registers came out
# 60 ps after the partitions' registers before any pad.
set ::top_unit_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set ::top_head_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set ::top_clock_buffers 0

# Equal-count groups by cuts across the longer side of each box. Points
# are {x y payload} in dbu.
proc top_split { points count } {
  if { $count <= 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $first_count / $count))}]
  return [concat [top_split [lrange $points 0 [expr {$cut - 1}]] $first_count] \
            [top_split [lrange $points $cut end] [expr {$count - $first_count}]]]
}

# Groups of at most count points and at most span um across, by halving
# the longer side
proc top_cluster { points count span } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set across [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [llength $points] <= $count && $across <= $span * $dbu } {
    return [list $points]
  }
  lassign [top_split $points 2] first second
  return [concat [top_cluster $first $count $span] [top_cluster $second $count $span]]
}

proc top_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

proc top_new_buffer { master prefix x y } {
  set block [ord::get_db_block]
  set index [incr ::top_clock_buffers]
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# One buffer for each group, at its centroid, driving the group's pins.
# Returns the buffers' inputs as points.
proc top_drive_groups { groups master prefix } {
  set inputs {}
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set buffer [top_new_buffer $master $prefix [expr {$x / [llength $group]}] \
                  [expr {$y / [llength $group]}]]
    set net [[$buffer findITerm Y] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [top_point [$buffer findITerm A]]
  }
  return $inputs
}

# Repeaters from one point to another, every TOP_CLOCK_STEP um or less,
# the last one at the far end. Returns the net of the last.
proc top_line { net from to prefix } {
  lassign $from x0 y0
  lassign $to x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {abs($x1 - $x0) + $rise}]
  set count [expr {max(1, int(ceil(double($length) / ($::env(TOP_CLOCK_STEP) * $dbu))))}]
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr {double($length) * $index / $count}]
    if { $along <= $rise } {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set buffer [top_new_buffer $::top_repeater_master $prefix $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Sinks of a clock port's net: register and latch clocks, clock gates and
# the partitions. Anything else takes the clock as data.
proc top_sinks { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 961 "Clock tree: no net on port $port."
  }
  set sinks [dict create register {} gate {} partition {}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] } {
      utl::error FLW 962 "Clock tree: [$inst getName] drives the $port net."
    }
    if { $master == "csm_chain" } {
      dict lappend sinks partition $iterm
    } elseif { [regexp {^ICG} $master] } {
      dict lappend sinks gate $inst
    } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
      dict lappend sinks register [top_point $iterm]
    } else {
      utl::error FLW 963 "Clock tree: [$inst getName] ($master) takes $port as data."
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    $iterm disconnect
  }
  return $sinks
}

# A root buffer beside a port, driven by it. Returns the root's net.
proc top_root { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set root [top_new_buffer $::top_repeater_master clock_${port}_root \
              [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $dbu}]]
  [$root findITerm A] connect [$bterm getNet]
  return [[$root findITerm Y] getNet]
}

# Leaves over clusters of sinks and units over clusters of leaves, then
# a few levels up to one root. Each unit is a branch that
# top_clock_balance.tcl pads. Returns the root's input as a point.
proc top_subtree { sinks prefix } {
  set leaf_groups [top_cluster $sinks $::env(TOP_CLOCK_LEAF) $::env(TOP_CLOCK_LEAF_SPAN)]
  set leaves [top_drive_groups $leaf_groups $::top_leaf_master ${prefix}_leaf]
  set unit_groups [top_cluster $leaves $::env(TOP_CLOCK_FANOUT) $::env(TOP_CLOCK_UNIT_SPAN)]
  set units [top_drive_groups $unit_groups $::top_unit_master ${prefix}_unit]
  puts "Clock tree: $prefix [llength $sinks] sinks on [llength $leaves] leaves and [llength $units] units"
  return [top_gather $units ${prefix}_head]
}

# Nodes grouped by place, a few to a buffer, up to a single root. Returns
# the root's input as a point.
proc top_gather { nodes prefix } {
  while { [llength $nodes] > 1 } {
    set count [expr {int(ceil(double([llength $nodes]) / $::env(TOP_CLOCK_TRUNK)))}]
    set nodes [top_drive_groups [top_split $nodes $count] $::top_head_master $prefix]
  }
  return [lindex $nodes 0]
}

# clk: trunk to the middle of the partition pins, then the H
set clk_sinks [top_sinks clk]
set partition_pins [dict get $clk_sinks partition]
if { [llength $partition_pins] != 4 } {
  utl::error FLW 964 "Clock tree: [llength $partition_pins] partition clock pins, expected 4."
}
set xs {}
set ys {}
foreach iterm $partition_pins {
  lassign [top_point $iterm] x y
  lappend xs $x
  lappend ys $y
}
set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [top_root clk]
set middle_net [top_line $root_net [list $port_x [$port_box yMax]] [list $middle_x $middle_y] clock_trunk]

# The H: an arm to each side's pair, then a leg to each pin, ending 2 um
# short of the pin edge
set edge [expr {2 * $dbu}]
foreach side {west east} {
  set side_pins {}
  foreach iterm $partition_pins {
    lassign [top_point $iterm] x y
    if { ($side == "west") == ($x < $middle_x) } {
      lappend side_pins [list $x $y $iterm]
    }
  }
  set arm_x [expr {([lindex $side_pins 0 0] + [lindex $side_pins 1 0]) / 2}]
  set arm_net [top_line $middle_net [list $middle_x $middle_y] [list $arm_x $middle_y] clock_arm_$side]
  foreach pin $side_pins {
    lassign $pin x y iterm
    set end_y [expr {$y > $middle_y ? $y - $edge : $y + $edge}]
    set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set leg_net [top_line $arm_net [list $arm_x $middle_y] [list $x $end_y] clock_leg_$name]
    $iterm connect $leg_net
  }
}
puts "Clock tree: trunk and H to [llength $partition_pins] partition pins, $::top_clock_buffers buffers"

# The top's registers on clk: the free ones, and each clock gate's. The
# gate moves to the root of its subtree and takes a stronger LVT cell,
# since it drives one buffer over a short wire.
set trunk_nodes [list [top_subtree [dict get $clk_sinks register] clock_clk_free]]
foreach gate [dict get $clk_sinks gate] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] != $gate } {
      lappend members [top_point $iterm]
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} [regsub {/u_icg$} [$gate getName] {}] _]
  lassign [top_subtree $members clock_$name] x y input
  $input connect $gated_net
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  lappend trunk_nodes [top_point [$gate findITerm CLK]]
}

# Profile SRAMs, taken off the clock before the tree: a leaf beside each
# pair, padded to lead the registers by TOP_SRAM_LEAD_PS
set srams {}
foreach sram $::top_sram_clocks {
  lappend srams [top_point [[$block findInst [lindex $sram 0]] findITerm clk]]
}
if { [llength $srams] } {
  set leaves [top_drive_groups [top_split $srams [expr {int(ceil([llength $srams] / 2.0))}]] \
                $::top_leaf_master clock_sram_leaf]
  set head [lindex [top_drive_groups [list $leaves] $::top_head_master clock_sram_head] 0]
  lappend trunk_nodes $head
  puts "Clock tree: sram [llength $srams] sinks on [llength $leaves] leaves"
}

# The register trunk gathers the subtrees to one root at the middle. It
# taps the net ahead of the trunk's last repeater, which then drives only
# the H.
lassign [top_gather $trunk_nodes clock_clk_trunk] x y entry
[$entry getInst] setLocation [expr {int($middle_x)}] [expr {int($middle_y)}]
foreach iterm [$middle_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set tap_net [[[$iterm getInst] findITerm A] getNet]
  }
}
$entry connect $tap_net
set ::top_domain_entries [dict create clk $entry]
puts "Clock tree: [llength $trunk_nodes] subtrees on the clk register trunk"

# hclk and tck: a line from the port to the root of their subtree
foreach port {hclk tck} {
  set sinks [top_sinks $port]
  if { [llength [dict get $sinks partition]] || [llength [dict get $sinks gate]] } {
    utl::error FLW 965 "Clock tree: $port reaches a partition or a clock gate."
  }
  lassign [top_subtree [dict get $sinks register] clock_$port] x y entry
  set box [[$block findBTerm $port] getBBox]
  $entry connect [top_line [top_root $port] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]] \
                    [list $x $y] clock_${port}_line]
  dict set ::top_domain_entries $port $entry
}
puts "Clock tree: $::top_clock_buffers buffers"

# Nothing left for the stock builder
set_cts_config -skip_nets {clk hclk tck}
