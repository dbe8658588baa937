# Top clock branches delayed to the partitions' registers

# Each branch of top_clock_tree.tcl (a unit buffer, or an SRAM leaf) gets
# pads ahead of its input until the middle of its window, from its
# earliest arrival (early derate) to its latest (late derate), meets the
# middle of the partitions' registers, less its lead. Balanced on its
# latest register alone, a branch with a wide window came out early. The
# same procedures balance again at global route on its parasitics, where
# they also take pads out. hclk and tck meet the same point, because shift
# times all three clocks together.

source $::env(FLOW_SCRIPTS)/top_clock_latency.tcl

# Pads from slow to fast on one footprint: RVT, LVT, SLVT. New pads are
# LVT, so that each can step either way.
set ::top_pad_flavours {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set ::top_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The cells of the three trees, from each port through buffers and clock
# gates, and the branches among them: every unit buffer and SRAM leaf,
# with the clock pins below each
proc top_clock_walk {} {
  set block [ord::get_db_block]
  set ::top_tree_cells {}
  set ::top_branch_list {}
  set ::top_branch_of [dict create]
  foreach port {clk hclk tck} {
    set nets [list [list [[$block findBTerm $port] getNet] ""]]
    while { [llength $nets] } {
      set next {}
      foreach item $nets {
        lassign $item net branch
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
            if { $branch != "" } {
              dict set ::top_branch_of $iterm $branch
            }
            continue
          }
          lappend ::top_tree_cells $inst
          set below $branch
          if { [regexp {_unit_\d+$|^clock_sram_leaf_\d+$} [$inst getName]] } {
            set below [$inst getName]
            set lead [expr {[regexp {^clock_sram_} $below] ? $::env(TOP_SRAM_LEAD_PS) : 0}]
            lappend ::top_branch_list [list $below $port $iterm $lead]
          }
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [list [$output getNet] $below]
            }
          }
        }
      }
      set nets $next
    }
  }
}

# Earliest and latest arrival of each branch at the slow corner, and its
# room to the middle of the partitions' registers, whose window runs from
# the earliest pin plus the view's least clock tree path to the latest pin
# plus the greatest, derated alike
proc top_branch_windows {} {
  sta::worst_slack_cmd max
  set corner [lindex [sta::scenes] 0]
  set earliest [dict create]
  set latest [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $::top_branch_of $iterm] } {
      continue
    }
    set name [dict get $::top_branch_of $iterm]
    set late [chain_clock_arrival $pin max $corner]
    set early [chain_clock_arrival $pin min $corner]
    if { $late == "" } {
      utl::error FLW 966 "Clock tree: no clock arrival at [get_full_name $pin]."
    }
    if { ![dict exists $latest $name] || $late > [dict get $latest $name] } {
      dict set latest $name $late
    }
    if { ![dict exists $earliest $name] || $early < [dict get $earliest $name] } {
      dict set earliest $name $early
    }
  }
  set pin_late {}
  set pin_early {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "csm_chain" } {
      set pin [get_pins [$inst getName]/clk]
      lappend pin_late [chain_clock_arrival $pin max $corner]
      lappend pin_early [chain_clock_arrival $pin min $corner]
    }
  }
  lassign [top_partition_inside $corner] inside_min inside_max
  set derate $::env(TOP_CLOCK_DERATE)
  set ::top_partition_early [expr {[tcl::mathfunc::min {*}$pin_early] + $inside_min * (1 - $derate)}]
  set ::top_partition_late [expr {[tcl::mathfunc::max {*}$pin_late] + $inside_max * (1 + $derate)}]
  set ::top_target [expr {($::top_partition_early + $::top_partition_late) / 2}]
  set windows {}
  foreach branch $::top_branch_list {
    lassign $branch name domain entry lead
    if { ![dict exists $latest $name] } {
      utl::error FLW 968 "Clock tree: no register of branch $name is timed."
    }
    set early [dict get $earliest $name]
    set late [dict get $latest $name]
    lappend windows [list $name $domain $entry $lead $early $late \
                       [expr {$::top_target - $lead - ($early + $late) / 2}]]
  }
  return $windows
}

# Pads in a row ahead of a pin, at its place. The resizer's own commands
# make every edit here, since it keeps the parasitics of global route
# current only for its own (EST-0104 followed edits made through odb).
proc top_pad { entry count { master "" } } {
  if { $master == "" } {
    set master [$::top_pad_master getName]
  }
  lassign [$entry getAvgXY] found x y
  if { !$found } {
    lassign [[$entry getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [[$entry getInst] getName]/[[$entry getMTerm] getName]
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell $master -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pad_ -net_name clock_pad_net_
    [$entry getNet] setSigType CLOCK
  }
}

# The pads that drive a pin, nearest first
proc top_pads_of { entry } {
  set pads {}
  set pin $entry
  while { 1 } {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^clock_pad_\d+$} [$driver getName]] } {
      return $pads
    }
    lappend pads $driver
    set pin [$driver findITerm A]
  }
}

# The pad nearest a pin taken out of the tree
proc top_unpad { entry } {
  set pad [lindex [top_pads_of $entry] 0]
  if { $pad == "" } {
    return 0
  }
  remove_buffers [$pad getName]
  return 1
}

# One pad a threshold-voltage step slower or faster: the fastest pad
# slows first, the slowest quickens first. The pad is taken out and one
# of the next flavour put in, since the pads of a branch are alike but for
# it. (replace_cell on global-route parasitics stopped the next repair
# with EST-0104.) Returns 1 if a pad could step.
proc top_retune { entry slower } {
  set last [expr {[llength $::top_pad_flavours] - 1}]
  set steps {}
  foreach pad [top_pads_of $entry] {
    set index [lsearch $::top_pad_flavours [[$pad getMaster] getName]]
    if { $index >= 0 } {
      lappend steps [list $index $pad]
    }
  }
  if { $slower } {
    set steps [lsort -integer -decreasing -index 0 $steps]
  } else {
    set steps [lsort -integer -increasing -index 0 $steps]
  }
  foreach step $steps {
    lassign $step index pad
    set next [expr {$slower ? $index - 1 : $index + 1}]
    if { $next >= 0 && $next <= $last } {
      remove_buffers [$pad getName]
      top_pad $entry 1 [lindex $::top_pad_flavours $next]
      return 1
    }
  }
  return 0
}

# Legalized and timed again on the stage's parasitics, at global route
# with the moved cells' nets routed again, as the flow does after repair
proc top_clock_settle { stage } {
  if { $stage == "grt" } {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    detailed_placement
    estimate_parasitics -placement
  }
}

proc top_report_windows { windows label } {
  puts [format "Clock tree: %s, partition registers %.1f to %.1f ps, middle %.1f" \
          $label $::top_partition_early $::top_partition_late $::top_target]
  set worst 0.0
  foreach window $windows {
    lassign $window name domain entry lead early late room
    puts [format "Clock tree: %-44s %6.1f to %6.1f ps, %+6.1f to its middle, %d pads" \
            $name $early $late $room [llength [top_pads_of $entry]]]
    set worst [expr {max($worst, abs($room))}]
  }
  puts [format "Clock tree: %s, worst branch %.1f ps off its middle" $label $worst]
}

# Whole pads first, by the delay of a pad, then a threshold-voltage step
# on one pad of each branch a round, while the branch stands more than
# TOP_CLOCK_TRIM_PS off its middle
proc top_clock_balance { stage } {
  set pad_ps $::env(TOP_CLOCK_PAD_PS)
  set trim_ps $::env(TOP_CLOCK_TRIM_PS)
  set rounds $::env(TOP_CLOCK_PAD_ROUNDS)
  top_clock_walk
  if { $stage == "grt" } {
    # Pins of dont_touch cells cannot be reconnected; top_clock_fix sets
    # the mark again
    foreach inst $::top_tree_cells {
      $inst setDoNotTouch 0
    }
  }
  top_clock_settle $stage
  set windows [top_branch_windows]
  top_report_windows $windows "$stage as built"

  # At the tree most of the delay goes in first, as rows of pads ahead of
  # each clock's trunk, as far as its earliest branch allows
  if { $stage == "cts" && [info exists ::top_domain_entries] } {
    dict for {domain entry} $::top_domain_entries {
      set room {}
      foreach window $windows {
        if { [lindex $window 1] == $domain } {
          lappend room [lindex $window 6]
        }
      }
      set count [expr {max(0, int(0.8 * [tcl::mathfunc::min {*}$room] / $pad_ps))}]
      top_pad $entry $count
      puts "Clock tree: $count pads ahead of the $domain trunk"
    }
    top_clock_settle $stage
    set windows [top_branch_windows]
  }

  for { set round 0 } { $round < $rounds } { incr round } {
    set added 0
    set removed 0
    foreach window $windows {
      lassign $window name domain entry lead early late room
      set count [expr {int(round($room / $pad_ps))}]
      if { $count > 0 } {
        top_pad $entry $count
        incr added $count
      }
      for { set index 0 } { $index < -$count } { incr index } {
        incr removed [top_unpad $entry]
      }
    }
    # A clock whose every branch is late, none with a pad of its own,
    # loses a pad ahead of its trunk
    if { $stage == "cts" && [info exists ::top_domain_entries] } {
      dict for {domain entry} $::top_domain_entries {
        set room {}
        set padded 0
        foreach window $windows {
          if { [lindex $window 1] == $domain } {
            lappend room [lindex $window 6]
            incr padded [llength [top_pads_of [lindex $window 2]]]
          }
        }
        if { $padded == 0 && [tcl::mathfunc::max {*}$room] < -0.5 * $pad_ps } {
          incr removed [top_unpad $entry]
        }
      }
    }
    puts "Clock tree: round $round, $added pads added, $removed taken out"
    top_clock_settle $stage
    if { $added + $removed == 0 } {
      break
    }
    set windows [top_branch_windows]
  }

  for { set round 0 } { $round < $rounds } { incr round } {
    set stepped 0
    set added 0
    foreach window $windows {
      lassign $window name domain entry lead early late room
      if { $room > $trim_ps } {
        if { [top_retune $entry 1] } {
          incr stepped
        } elseif { $room > 0.35 * $pad_ps } {
          # No pad left to slow: one more of the fastest flavour
          top_pad $entry 1 [lindex $::top_pad_flavours end]
          incr added
        }
      } elseif { $room < -$trim_ps } {
        incr stepped [top_retune $entry 0]
      }
    }
    puts "Clock tree: trim round $round, $stepped pads stepped, $added added"
    top_clock_settle $stage
    if { $stepped + $added == 0 } {
      break
    }
    set windows [top_branch_windows]
  }

  top_clock_fix $stage
  top_clock_settle $stage
  top_clock_walk
  top_report_windows [top_branch_windows] "$stage balanced"
}

# From here on the trees' cells stay where they are (FIRM), so that the
# legalizing after each repair leaves them: in top-16 global route's repair
# added about 1,770 cells, and the legalizer moved clock cells among them.
# Timing repair leaves the buffers as built. The gates stay free to size:
# a dont_touch gate on the scan enable's net stopped repair_design at
# global route (RSZ-3006).
proc top_clock_fix { stage } {
  if { $stage == "cts" } {
    top_clock_supplies
  }
  top_clock_walk
  set kept 0
  foreach inst $::top_tree_cells {
    $inst setPlacementStatus FIRM
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Clock tree: [llength $::top_tree_cells] clock cells fixed, $kept buffers kept as built"
}

# Supplies of the trees' cells. global_connect passes over cells marked
# dont_touch, so the mark is lifted around it. At global route this waits
# until the repair is done: a supply connected on global-route parasitics
# stopped the next repair (EST-0104).
proc top_clock_supplies {} {
  top_clock_walk
  set kept {}
  foreach inst $::top_tree_cells {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
