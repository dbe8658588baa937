# Clock figures of the top

source $::env(FLOW_SCRIPTS)/chain_clock_latency.tcl

# Least and greatest insertion inside a partition at one corner, from
# the clock tree paths of its view's clk pin, without the derate
proc top_partition_inside { corner } {
  set view [open $::env(CHAIN_VIEWS)/csm_chain_$corner.lib]
  set text [read $view]
  close $view
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
                   {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 967 "Clock: no ${kind}_clock_tree_path in the partition's $corner view."
    }
    lappend found $value
  }
  return $found
}

# The clock that reaches a clock pin through the tree
proc top_clock_of { pin } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set clock ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock] } {
      break
    }
  }
  $paths finish
  return $clock
}

proc top_clock_report { stage } {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set derate $::env(TOP_CLOCK_DERATE)
  foreach corner [sta::scenes] {
    # Partition clock pins
    set pins {}
    set pin_late {}
    set pin_early {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] != "csm_chain" } {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set late [chain_clock_arrival $pin max $corner]
      lappend pins [format "%s %.1f" [$inst getName] $late]
      lappend pin_late $late
      lappend pin_early [chain_clock_arrival $pin min $corner]
    }
    puts [format "Clock %s %s: partition pins %.1f to %.1f ps (%s)" $stage $corner \
            [tcl::mathfunc::min {*}$pin_late] [tcl::mathfunc::max {*}$pin_late] [join $pins ", "]]

    # The top's registers and SRAMs by clock
    set latest [dict create]
    set earliest [dict create]
    set first [dict create]
    set sums [dict create]
    set registers {}
    set srams {}
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[$iterm getInst] getMaster]
      if { [$master getName] == "csm_chain" } {
        continue
      }
      set late [chain_clock_arrival $pin max $corner]
      if { $late == "" } {
        continue
      }
      set early [chain_clock_arrival $pin min $corner]
      set class [expr {[$master isBlock] ? "sram" : [top_clock_of $pin]}]
      lassign [$iterm getAvgXY] found x y
      if { $class == "sram" } {
        lappend srams [list $x $y $late $early]
      } elseif { $class == "clk" } {
        lappend registers [list $x $y $late $early]
      }
      foreach {table value compare} [list latest $late > earliest $early < first $late <] {
        if { ![dict exists [set $table] $class] || [expr "$value $compare [dict get [set $table] $class]"] } {
          dict set $table $class $value
        }
      }
      dict lappend sums $class [expr {($late + $early) / 2.0}]
    }
    lassign [top_partition_inside $corner] inside_min inside_max
    set target [expr {[tcl::mathfunc::max {*}$pin_late] + ($inside_min + $inside_max) / 2 * (1 + $derate)}]
    foreach class {clk hclk tck sram} {
      if { ![dict exists $latest $class] } {
        continue
      }
      set values [dict get $sums $class]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set mean [expr {$sum / [llength $values]}]
      puts [format "Clock %s %s: %s %.1f to %.1f ps late (skew %.1f), from %.1f early, mean %.1f; partition registers at %.1f" \
              $stage $corner $class [dict get $first $class] [dict get $latest $class] \
              [expr {[dict get $latest $class] - [dict get $first $class]}] [dict get $earliest $class] \
              $mean $target]
    }

    # Flat spread of the late arrivals: the top's registers and SRAMs with
    # the partitions' registers as their view gives them
    set flat_first [expr {[tcl::mathfunc::min {*}$pin_late] + $inside_min * (1 + $derate)}]
    set flat_late [expr {[tcl::mathfunc::max {*}$pin_late] + $inside_max * (1 + $derate)}]
    foreach class {clk sram} {
      if { [dict exists $latest $class] } {
        set flat_first [expr {min($flat_first, [dict get $first $class])}]
        set flat_late [expr {max($flat_late, [dict get $latest $class])}]
      }
    }
    puts [format "Clock %s %s: flat clk %.1f to %.1f ps late, skew %.1f (estimate from the partition's view)" \
            $stage $corner $flat_first $flat_late [expr {$flat_late - $flat_first}]]

    # SRAM lead on the registers nearby, mean arrival against mean arrival
    set reach [expr {$::env(TOP_SRAM_NEIGHBOURHOOD) * [$block getDbUnitsPerMicron]}]
    set leads {}
    foreach sram $srams {
      lassign $sram x y late early
      set sum 0.0
      set count 0
      foreach register $registers {
        lassign $register rx ry rlate rearly
        if { abs($rx - $x) + abs($ry - $y) <= $reach } {
          set sum [expr {$sum + ($rlate + $rearly) / 2.0}]
          incr count
        }
      }
      if { $count } {
        lappend leads [expr {$sum / $count - ($late + $early) / 2.0}]
      }
    }
    if { [llength $leads] } {
      puts [format "Clock %s %s: SRAM lead on registers nearby %.1f to %.1f ps" $stage $corner \
              [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
  }
}
