# Partition clock tree, built from the clock pin by placement

# Every gated group and each region of free registers gets a subtree of
# equal-sized clusters: leaf buffers at the centroids of CHAIN_CLOCK_LEAF
# sinks, middle buffers over at most CHAIN_CLOCK_FANOUT of those, and one
# head buffer. A trunk from the pin reaches the heads and the clock gates,
# and each branch is then padded to the latest one. The stock builder put
# the gates on a macro tree of three levels and five more behind the
# largest gate, 330 to 390 ps against the partition's 280.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ORFS sources this inside a procedure, so what the procedures below
# share is global.
set ::chain_leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::chain_middle_master [$db findMaster $::env(CHAIN_CLOCK_MIDDLE)]
set ::chain_head_master [$db findMaster BUFx24_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]

set clock_net [$block findNet clk]
if { $clock_net == "NULL" } {
  utl::error FLW 952 "Clock tree: no net clk."
}

# Equal-count groups by cuts across the longer side of each box. Points
# are {x y payload} in dbu.
proc split_groups { points count } {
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
  return [concat [split_groups [lrange $points 0 [expr {$cut - 1}]] $first_count] \
            [split_groups [lrange $points $cut end] [expr {$count - $first_count}]]]
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

# One buffer for each group, at its centroid, driving the group's pins.
# Returns the buffers' inputs as points.
proc drive_groups { groups master prefix } {
  set block [ord::get_db_block]
  set inputs {}
  foreach group $groups {
    set index [incr ::chain_clock_buffers]
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [pin_point [$buffer findITerm A]]
  }
  return $inputs
}

# Leaves, middle levels and a head over a group of sinks. Returns the
# head's input.
proc build_subtree { sinks prefix } {
  set leaves [expr {int(ceil(double([llength $sinks]) / $::env(CHAIN_CLOCK_LEAF)))}]
  set nodes [drive_groups [split_groups $sinks $leaves] $::chain_leaf_master ${prefix}_leaf]
  set depth 1
  while { [llength $nodes] > $::env(CHAIN_CLOCK_FANOUT) } {
    set count [expr {int(ceil(double([llength $nodes]) / $::env(CHAIN_CLOCK_FANOUT)))}]
    set nodes [drive_groups [split_groups $nodes $count] $::chain_middle_master ${prefix}_middle]
    incr depth
  }
  set head [drive_groups [list $nodes] $::chain_head_master ${prefix}_head]
  puts "Clock tree: $prefix [llength $sinks] sinks, [expr {$depth + 1}] levels"
  return [lindex $head 0]
}

# Sinks on the clock net: flop and latch clocks, and the clock gates
set registers {}
set latches {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [$iterm isOutputSignal] } {
    utl::error FLW 953 "Clock tree: [$inst getName] drives the clock net."
  }
  if { [regexp {^ICG} $master] } {
    lappend gates $inst
  } elseif { [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
    lappend registers [pin_point $iterm]
  } elseif { [regexp {^(DLL|DHL)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
    lappend latches [pin_point $iterm]
  } else {
    utl::error FLW 954 "Clock tree: [$inst getName] ($master) takes the clock as data."
  }
}

set ::chain_clock_buffers 0
set trunk_sinks {}

# Gated groups. The gate moves to its head and takes a stronger LVT cell,
# since it drives one buffer over a short wire and starts its subtree.
set ::chain_clock_branches {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] != $gate } {
      lappend sinks [pin_point $iterm]
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} [regsub {/u_icg$} [$gate getName] {}] _]
  set head [build_subtree $sinks clock_$name]
  lassign $head x y input
  $input connect $gated_net
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  set entry [$gate findITerm CLK]
  lappend trunk_sinks [pin_point $entry]
  lappend ::chain_clock_branches [list $name $entry $sinks]
}

# Free registers, in regions of about the size of a large gated group,
# so that every branch has the same three levels
set regions [expr {int(ceil(double([llength $registers]) / $::env(CHAIN_CLOCK_REGION)))}]
set region 0
foreach sinks [split_groups $registers $regions] {
  set head [build_subtree $sinks clock_free$region]
  lappend trunk_sinks $head
  lappend ::chain_clock_branches [list free$region [lindex $head 2] $sinks]
  incr region
}

# Branches that lead the registers: a leaf beside each pair of sinks,
# padded to arrive their lead ahead of the latest branch
proc leading_branch { name sinks } {
  set groups [split_groups $sinks [expr {int(ceil([llength $sinks] / 2.0))}]]
  set leaves [drive_groups $groups $::chain_leaf_master clock_${name}_leaf]
  set head [lindex [drive_groups [list $leaves] $::chain_head_master clock_${name}_head] 0]
  lappend ::chain_clock_branches [list $name [lindex $head 2] $sinks]
  puts "Clock tree: $name [llength $sinks] sinks on [llength $leaves] leaves"
  return $head
}
set leads [dict create]

# SRAMs, taken off the clock before the tree. On a register leaf's feed,
# four SRAM pins of 25 fF each, 40 to 90 um away, had slowed that branch
# by 130 ps.
set srams {}
foreach entry $::chain_sram_clocks {
  set pin [[$block findInst [lindex $entry 0]] findITerm clk]
  lappend srams [pin_point $pin]
}
if { [llength $srams] } {
  lappend trunk_sinks [leading_branch sram $srams]
  dict set leads sram $::env(CHAIN_SRAM_LEAD_PS)
}

# Chain-end lockup latches open at the falling edge, which reaches them
# about 25 ps after the rising edge on this tree. They are port registers,
# held within 5% of the period of the registers' mean arrival.
if { [llength $latches] } {
  lappend trunk_sinks [leading_branch latch $latches]
  dict set leads latch $::env(CHAIN_LATCH_LEAD_PS)
}

# Trunk: roots at the pin, each over a group of trunk buffers, and each of
# those over a few branches. One root for all would drive some 300 um of
# wire, with a slew over 100 ps at the far trunk buffers.
set pin [[$block findBTerm clk] getBBox]
set trunk_count [expr {int(ceil(double([llength $trunk_sinks]) / $::env(CHAIN_CLOCK_TRUNK)))}]
set trunk [drive_groups [split_groups $trunk_sinks $trunk_count] $::chain_head_master clock_trunk]
set roots [drive_groups [split_groups $trunk $::env(CHAIN_CLOCK_ROOTS)] $::chain_head_master clock_root]
set offset 0
foreach root $roots {
  set input [lindex $root 2]
  [$input getInst] setLocation [expr {[$pin xMin] + $offset}] [expr {[$pin yMax] + 2 * $dbu}]
  $input connect $clock_net
  incr offset [$::chain_head_master getWidth]
}
puts "Clock tree: [llength $roots] roots, [llength $trunk] trunk buffers, [llength $trunk_sinks] branches"

# Latest arrival on each branch, at the slow corner with the late derate,
# legalized first: the new cells stand on their centroids until then
source $::env(FLOW_SCRIPTS)/chain_clock_latency.tcl
set ::chain_branch_of [dict create]
foreach branch $::chain_clock_branches {
  foreach point [lindex $branch 2] {
    dict set ::chain_branch_of [lindex $point 2] [lindex $branch 0]
  }
}

proc branch_latencies {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corner [lindex [sta::scenes] 0]
  set earliest [dict create]
  set latest [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $::chain_branch_of $iterm] } {
      continue
    }
    set name [dict get $::chain_branch_of $iterm]
    set late [chain_clock_arrival $pin max $corner]
    set early [chain_clock_arrival $pin min $corner]
    if { $late == "" } {
      utl::error FLW 955 "Clock tree: no clock arrival at [get_full_name $pin]."
    }
    if { ![dict exists $latest $name] || $late > [dict get $latest $name] } {
      dict set latest $name $late
    }
    if { ![dict exists $earliest $name] || $early < [dict get $earliest $name] } {
      dict set earliest $name $early
    }
  }
  set latencies {}
  foreach branch $::chain_clock_branches {
    lassign $branch name entry
    lappend latencies [list $name $entry [dict get $earliest $name] [dict get $latest $name]]
  }
  return $latencies
}

# Padding: small buffers ahead of each early branch, one a round, up to
# the latest branch as first built, less the lead of a leading branch. A
# pad's delay depends on the wire it drives, so each round measures again.
set_propagated_clock [all_clocks]
set latencies [branch_latencies]
set target [tcl::mathfunc::max {*}[lmap latency $latencies { lindex $latency 3 }]]
set padded 0
for { set round 0 } { $round < $::env(CHAIN_CLOCK_PAD_ROUNDS) } { incr round } {
  set added 0
  foreach latency $latencies {
    lassign $latency name entry earliest latest
    set goal [expr {$target - ([dict exists $leads $name] ? [dict get $leads $name] : 0)}]
    if { $goal - $latest < 0.75 * $::env(CHAIN_CLOCK_PAD_PS) } {
      continue
    }
    lassign [pin_point $entry] x y
    set index [incr ::chain_clock_buffers]
    set pad [odb::dbInst_create $block $pad_master clock_pad_$index]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_pad_net_$index]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$entry getNet]
    $entry disconnect
    $entry connect $net
    [$pad findITerm Y] connect $net
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr padded $added
  set latencies [branch_latencies]
}
puts "Clock tree: padded to [format %.1f $target] ps with $padded buffers"

foreach latency [branch_latencies] {
  lassign $latency name entry earliest latest
  puts [format "Clock tree: %-40s %6.1f to %6.1f ps" $name $earliest $latest]
}

# Supplies first: global_connect passes over cells marked dont_touch, and
# timing repair leaves the tree as built
global_connect
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "Clock tree: $::chain_clock_buffers buffers"
