# Top clock branches delayed to the partitions' registers

# Each branch of top_clock_tree.tcl (free registers, each clock gate, the
# SRAMs, hclk, tck) gets pads ahead of its entry until its latest
# register arrives with the partitions' registers, less its lead.

source $::env(FLOW_SCRIPTS)/top_clock_latency.tcl
set block [ord::get_db_block]
set ::top_branch_of [dict create]
foreach branch $::top_branches {
  foreach point [lindex $branch 3] {
    dict set ::top_branch_of [lindex $point 2] [lindex $branch 0]
  }
}

# Latest arrival of each branch and of the partition pins, at the slow
# corner with the late derate, legalized first: the new cells stand on
# their centroids until then
proc top_latencies {} {
  detailed_placement
  estimate_parasitics -placement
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
  set ::top_pin_arrival 0.0
  foreach iterm $::top_partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set ::top_pin_arrival [expr {max($::top_pin_arrival, [chain_clock_arrival $pin max $corner])}]
  }
  set latencies {}
  foreach branch $::top_branches {
    lassign $branch name domain entry members lead
    if { ![dict exists $latest $name] } {
      utl::error FLW 968 "Clock tree: no register of branch $name is timed."
    }
    lappend latencies [list $name $domain $entry $lead [dict get $earliest $name] [dict get $latest $name]]
  }
  return $latencies
}

# The partitions' registers switch their own tree's insertion after the
# pin, which their view gives as the least and greatest clock tree path
set corner [lindex [sta::scenes] 0]
lassign [top_partition_inside $corner] inside_min inside_max
set inside [expr {($inside_min + $inside_max) / 2 * (1 + $::env(TOP_CLOCK_DERATE))}]
set_propagated_clock [all_clocks]
set latencies [top_latencies]
set target [expr {$::top_pin_arrival + $inside}]
puts [format "Clock tree: partition pins at %.1f ps, their registers %.1f ps later (%.1f to %.1f in the view)" \
        $::top_pin_arrival $inside $inside_min $inside_max]
foreach latency $latencies {
  lassign $latency name domain entry lead earliest latest
  puts [format "Clock tree: %-44s %6.1f to %6.1f ps as built" $name $earliest $latest]
}

# Most of the delay as rows of pads at once: first ahead of each clock's
# trunk, as far as its latest branch allows, then ahead of each branch.
# Then one pad a round: a pad's delay depends on the wire it drives, so
# each round measures again.
set padded 0
dict for {domain entry} $::top_domain_entries {
  set room {}
  foreach latency $latencies {
    lassign $latency name branch_domain entry_pin lead earliest latest
    if { $branch_domain == $domain } {
      lappend room [expr {$target - $lead - $latest}]
    }
  }
  set count [expr {max(0, int(0.8 * [tcl::mathfunc::min {*}$room] / $::env(TOP_CLOCK_PAD_PS)))}]
  top_pad $entry $count
  incr padded $count
  puts "Clock tree: $count pads ahead of the $domain trunk"
}
set latencies [top_latencies]
foreach latency $latencies {
  lassign $latency name domain entry lead earliest latest
  set count [expr {max(0, int(0.8 * ($target - $lead - $latest) / $::env(TOP_CLOCK_PAD_PS)))}]
  top_pad $entry $count
  incr padded $count
}
set latencies [top_latencies]
set target [expr {max($target, [tcl::mathfunc::max {*}[lmap latency $latencies {
  expr {[lindex $latency 5] + [lindex $latency 3]}
}]])}]
for { set round 0 } { $round < $::env(TOP_CLOCK_PAD_ROUNDS) } { incr round } {
  set added 0
  foreach latency $latencies {
    lassign $latency name domain entry lead earliest latest
    if { $target - $lead - $latest < 0.75 * $::env(TOP_CLOCK_PAD_PS) } {
      continue
    }
    top_pad $entry 1
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr padded $added
  set latencies [top_latencies]
}
puts [format "Clock tree: padded to %.1f ps with %d buffers" $target $padded]
foreach latency $latencies {
  lassign $latency name domain entry lead earliest latest
  puts [format "Clock tree: %-44s %6.1f to %6.1f ps" $name $earliest $latest]
}

# Supplies first: global_connect passes over cells marked dont_touch, and
# timing repair leaves the trees' buffers as built, from each port through
# buffers and clock gates. The gates stay free: a dont_touch gate on the
# scan enable's net stopped repair_design at global route (RSZ-3006).
global_connect
set kept 0
set nets [lmap port {clk hclk tck} { [$block findBTerm $port] getNet }]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] || ![regexp {^(BUF|ICG)} $master] } {
        continue
      }
      if { [regexp {^BUF} $master] } {
        $inst setDoNotTouch 1
        incr kept
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "Clock tree: $kept clock buffers kept as built"
