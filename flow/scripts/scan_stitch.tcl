# Scan chains stitched by placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Clock root and edge of a clock pin's net, through buffers, inverters and
# clock gates. The root is a port, or the output pin where tracing stops.
proc clock_root { net } {
  set inverted 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list $net [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [list $net [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^INV} $master] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $net "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
}

proc location { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
            [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
}

# Scan flops by clock domain
set flops {}
set domain_of [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master -> edge] } {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root_net root inverted
  set rising [expr {($edge == "H") != $inverted}]
  dict set domain_of [$inst getName] [list $root $rising]
  dict set roots $root $root_net
  lappend flops $inst
}
set total [llength $flops]
if { $total == 0 } {
  utl::error FLW 931 "Scan stitch: no scan flops."
}

# A synchronizer's two stages stay together, first stage ahead, so that
# no chain ends on a first stage and the first stage drives only its own
# second stage. The second stage is the flop of the same synchronizer that
# the first reaches at its D pin, through the reset gating.
proc sibling_stage { inst parent } {
  set nets [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { $load == $inst || [string first "$parent/" [$load getName]] != 0 } {
          continue
        }
        set master [[$load getMaster] getName]
        if { [regexp {^SDF[HL]x} $master] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            return $load
          }
        } elseif { ![regexp {^(DFF|DHL|DLL|ICG)} $master] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

set unit_of [dict create]
foreach inst $flops {
  dict set unit_of [$inst getName] [list $inst]
}
set pairs 0
foreach inst $flops {
  set name [$inst getName]
  set parent [regsub {/[^/]*$} $name {}]
  if { $parent == $name || ![string match $::env(SCAN_SYNC_PATTERN) $parent] } {
    continue
  }
  set second [sibling_stage $inst $parent]
  if { $second != "NULL" && [dict exists $unit_of [$second getName]] } {
    dict set unit_of $name [list $inst $second]
    dict unset unit_of [$second getName]
    incr pairs
  }
}
puts "Scan stitch: $total flops, $pairs synchronizers kept in order"

# Partition chains at the top. Each comes out of its partition through one
# rising-edge flop of the top (scan_out_flop_N, below). When the partition's
# chains are shorter than the top's own, top flops of the same clock are
# stitched behind that flop, so that every chain of the level comes within
# one flop of the mean. They are taken along the way from the partition's
# pin to the chain's scan_out port, each the nearest to its step on that
# line, so that the tail ends near its port: taken nearest-first from the
# pin, top-17's tails ended far from it, and the wire to the port set the
# placed WNS (-78 ps on scan_out[7]).
set partitions {}
set partition_lengths [dict create]
set tails [dict create]
if { [env_var_exists_and_non_empty SCAN_PARTITION_MASTER] } {
  set order [open $::env(SCAN_PARTITION_ORDER)]
  foreach line [split [read $order] "\n"] {
    if { [lindex $line 0] == "chain" } {
      dict set partition_lengths [lindex $line 1] [lindex $line 4]
    }
  }
  close $order
  set per_partition $::env(SCAN_PARTITION_CHAINS)
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(SCAN_PARTITION_MASTER) } {
      lappend partitions $inst
    }
  }

  set grand $total
  foreach inst $partitions {
    for { set k 0 } { $k < $per_partition } { incr k } {
      incr grand [expr {[dict get $partition_lengths $k] + 1}]
    }
  }
  set mean [expr {double($grand) / ($chains + [llength $partitions] * $per_partition)}]
  set behind 0

  foreach inst $partitions {
    lassign [clock_root [[$inst findITerm clk] getNet]] root_net root inverted
    set domain [list $root [expr {!$inverted}]]
    set candidates {}
    dict for {name unit} $unit_of {
      set same 1
      foreach member $unit {
        if { [dict get $domain_of [$member getName]] != $domain } {
          set same 0
        }
      }
      if { $same } {
        lassign [location [lindex $unit 0]] x y
        lappend candidates [list $name $x $y]
      }
    }
    regexp {(\d+)\D*$} [$inst getName] -> partition
    for { set k 0 } { $k < $per_partition } { incr k } {
      set wanted [expr {int(round($mean)) - [dict get $partition_lengths $k] - 1}]
      set dbu [$block getDbUnitsPerMicron]
      set box [[$inst findITerm "scan_out\[$k\]"] getBBox]
      set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set from_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set chain [expr {$chains + $partition * $per_partition + $k}]
      set port [$block findBTerm "scan_out\[$chain\]"]
      if { $port == "NULL" } {
        utl::error FLW 936 "Scan stitch: no port scan_out\[$chain\] for [$inst getName] chain $k."
      }
      set box [$port getBBox]
      set to_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set to_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set tail {}
      set taken 0
      set step 0
      while { $taken < $wanted && [llength $candidates] > 0 } {
        incr step
        set fraction [expr {min(1.0, double($step) / max(1, $wanted))}]
        set here_x [expr {$from_x + $fraction * ($to_x - $from_x)}]
        set here_y [expr {$from_y + $fraction * ($to_y - $from_y)}]
        set best -1
        set best_distance 1e30
        set index 0
        foreach candidate $candidates {
          lassign $candidate name x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if { $distance < $best_distance } {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $candidates $best] name
        set candidates [lreplace $candidates $best $best]
        set unit [dict get $unit_of $name]
        dict unset unit_of $name
        lappend tail {*}$unit
        incr taken [llength $unit]
      }
      dict set tails "[$inst getName] $k" $tail
      incr total -$taken
      incr behind $taken
    }
  }
  puts "Scan stitch: $behind top flops behind partition chains, $total in the top's own chains"
}

# Domains: the largest clock first, each clock's falling-edge flops ahead
# of its rising-edge ones, so that no lockup is needed inside a clock.
set groups [dict create]
dict for {name unit} $unit_of {
  dict lappend groups [dict get $domain_of $name] $unit
}
set sizes [dict create]
dict for {domain units} $groups {
  lassign $domain root rising
  dict incr sizes $root [llength [concat {*}$units]]
}
set domains {}
dict for {domain units} $groups {
  lassign $domain root rising
  lappend domains [list [dict get $sizes $root] $root $rising $domain]
}
set domains [lsort -integer -index 2 $domains]
set domains [lsort -index 1 $domains]
set domains [lsort -integer -decreasing -index 0 $domains]

# Placement order of each domain: columns of equal count, up the even ones
# and down the odd ones, so that a chain of two columns starts and ends at
# the south edge. Inside a column, bands of eight rows are swept west and
# east in turn.
set length [expr {int(ceil(double($total) / $chains))}]
set band 2.16
set ordered {}
foreach domain $domains {
  set units [dict get $groups [lindex $domain 3]]
  set count [llength [concat {*}$units]]
  set columns [expr {max(1, round(2.0 * $count / $length))}]

  set placed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    lappend placed [list $x $y $unit]
  }
  set placed [lsort -real -index 0 $placed]
  set per_column [expr {double([llength $placed]) / $columns}]

  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr {int(round($column * $per_column))}]
    set last [expr {int(round(($column + 1) * $per_column)) - 1}]
    set keyed {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry x y unit
      set row [expr {int(floor($y / $band))}]
      if { $column % 2 } {
        set row [expr {-$row}]
      }
      set sweep [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $sweep $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    foreach entry $keyed {
      lappend ordered [lindex $entry 2]
    }
  }
}

# Chains of equal length, cut between units
set chain_flops {}
set chain 0
set current {}
set done 0
foreach unit $ordered {
  set target [expr {round(($chain + 1) * double($total) / $chains)}]
  if { $done >= $target && $chain < $chains - 1 } {
    lappend chain_flops $current
    set current {}
    incr chain
  }
  lappend current $unit
  incr done [llength $unit]
}
lappend chain_flops $current

# Each chain of a single domain runs toward its scan_out pin, so that its
# last flop is the nearer of its two ends to the pin. A chain of several
# domains keeps its order, which the lockups and edges depend on.
set reversed 0
set dbu [$block getDbUnitsPerMicron]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set units [lindex $chain_flops $chain]
  set members [concat {*}$units]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set domains {}
  foreach inst $members {
    set domain [dict get $domain_of [$inst getName]]
    if { $domain ni $domains } {
      lappend domains $domain
    }
  }
  if { $port != "NULL" && [llength $domains] == 1 && [llength $members] > 1 } {
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [location [lindex $members 0]] first_x first_y
    lassign [location [lindex $members end]] last_x last_y
    if { abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y) } {
      set units [lreverse $units]
      incr reversed
    }
  }
  lset chain_flops $chain [concat {*}$units]
}
puts "Scan stitch: $reversed chains turned to end nearer their scan_out pin"

# Nets of the scan ports, through the port buffers where placement added them
proc port_input_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc free_output_net { block name } {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^BUF} $master] && [[$iterm getMTerm] getName] == "A" } {
      continue
    }
    if { [regexp {^BUF} $master] && [$iterm isOutputSignal] } {
      set net [[$inst findITerm A] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      if { ![regexp {^TIE} [[$inst getMaster] getName]] } {
        utl::error FLW 932 "Scan stitch: $name is driven by [$inst getName], not a tie."
      }
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if { [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

proc lockup { block name rising clock_net after } {
  set db [ord::get_db]
  if { $rising } {
    set master [$db findMaster DLLx1_ASAP7_75t_R]
  } else {
    set master [$db findMaster DHLx1_ASAP7_75t_R]
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect [[$after findITerm QN] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$after getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Connect
set order_file [open $::env(SCAN_ORDER_FILE) w]
set lockups 0
set longest 0
set shortest $total
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lindex $chain_flops $chain]
  set count [llength $members]
  set longest [expr {max($longest, $count)}]
  set shortest [expr {min($shortest, $count)}]
  puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $count"

  set previous "NULL"
  set net [port_input_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set name [$inst getName]
    lassign [dict get $domain_of $name] root rising
    if { $previous != "NULL" && [lindex [dict get $domain_of [$previous getName]] 0] != $root } {
      lassign [dict get $domain_of [$previous getName]] previous_root previous_rising
      set latch [lockup $block "scan_lockup_${chain}_$lockups" $previous_rising \
                   [dict get $roots $previous_root] $previous]
      incr lockups
      puts $order_file "lockup [$latch getName] $previous_root"
      set net [[$latch findITerm Q] getNet]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    puts $order_file "flop $name $root [expr {$rising ? "rise" : "fall"}]"
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # A partition's chains end on a lockup latch for the top's flop behind
  # the pin. The top's own chains end on a buffer, because a latch that
  # opens at the falling edge would leave no room for the port's budget.
  set output [free_output_net $block "scan_out\[$chain\]"]
  if { $::env(SCAN_END_LOCKUP) } {
    lassign [dict get $domain_of [$previous getName]] root rising
    set latch [lockup $block "scan_lockup_${chain}_end" $rising [dict get $roots $root] $previous]
    incr lockups
    set latch_net [[$latch findITerm Q] getNet]
    [$latch findITerm Q] disconnect
    odb::dbNet_destroy $latch_net
    [$latch findITerm Q] connect $output
    puts $order_file "lockup [$latch getName] $root"
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
                  "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
    [$buffer findITerm Y] connect $output
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Partition chains end on their own lockups and pass one rising-edge flop
# here before the scan_out port, because a latch that opens at the falling
# edge leaves no room for the port's budget in shift.
if { [llength $partitions] > 0 } {
  set db [ord::get_db]
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  foreach inst $partitions {
    regexp {(\d+)\D*$} [$inst getName] -> partition
    for { set k 0 } { $k < $per_partition } { incr k } {
      set chain [expr {$chains + $partition * $per_partition + $k}]
      set pin [$inst findITerm "scan_out\[$k\]"]
      set net [$pin getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "partition_${partition}_scan_out_$k"]
        $pin connect $net
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "scan_out_flop_$chain"]
      [$flop findITerm CLK] connect [[$inst findITerm clk] getNet]
      [$flop findITerm D] connect $net
      [$flop findITerm SI] connect $net
      [$flop findITerm SE] connect $scan_enable_net
      set box [$pin getBBox]
      $flop setLocation [$box xMin] [$box yMin]
      $flop setPlacementStatus PLACED

      set tail [dict get $tails "[$inst getName] $k"]
      set length [expr {[dict get $partition_lengths $k] + 1 + [llength $tail]}]
      puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
      puts $order_file "partition [$inst getName] $k"
      puts $order_file "flop [$flop getName] clk rise"
      set longest [expr {max($longest, $length)}]
      set shortest [expr {min($shortest, $length)}]

      set output [free_output_net $block "scan_out\[$chain\]"]
      if { [llength $tail] == 0 } {
        [$flop findITerm QN] connect $output
        continue
      }
      set previous_net [odb::dbNet_create $block "scan_out_flop_${chain}_qn"]
      [$flop findITerm QN] connect $previous_net
      foreach member $tail {
        set scan_input [$member findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        lassign [dict get $domain_of [$member getName]] root rising
        puts $order_file "flop [$member getName] $root [expr {$rising ? "rise" : "fall"}]"
        set previous_net [[$member findITerm QN] getNet]
        set previous $member
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous_net
      [$buffer findITerm Y] connect $output
      lassign [$previous getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}
close $order_file

puts "Scan stitch: chains of $shortest to $longest flops, $lockups lockup latches"
puts "Scan stitch: order written to $::env(SCAN_ORDER_FILE)"
if { $longest > 1000 } {
  utl::warn FLW 933 "Scan stitch: a chain of $longest flops exceeds 1,000."
}
if { $longest > 1.05 * $shortest } {
  utl::warn FLW 934 "Scan stitch: chains of $shortest to $longest flops are not within 5%."
}

# Port buffers and lockup latches to the supplies
global_connect
