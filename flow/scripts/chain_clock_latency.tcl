# Clock latency of each sink, by corner

# A clock pin behind a clock gate also sees data arrivals through the gate's
# enable, so only propagated clock paths count. The tag reads
# "index corner transition clock edge (clock prop)".
proc chain_clock_arrival { pin side corner } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock prop\)} [$path tag] -> path_corner]
         && ($corner == "" || $path_corner == $corner) } {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if { [llength $found] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Insertion and skew over registers and SRAMs, at every corner: latest and
# earliest arrival of each class, skew over all of them, and the SRAMs'
# lead on the registers within CHAIN_SRAM_NEIGHBOURHOOD um of each.
proc chain_clock_report { stage } {
  sta::worst_slack_cmd max
  foreach corner [sta::scenes] {
    set latest [dict create]
    set earliest [dict create]
    set registers {}
    set srams {}
    foreach pin [sta::all_registers -clock_pins] {
      set late [chain_clock_arrival $pin max $corner]
      set early [chain_clock_arrival $pin min $corner]
      if { $late == "" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set class [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
      lassign [$iterm getAvgXY] found x y
      if { $class == "sram" } {
        lappend srams [list $x $y $late $early]
      } else {
        lappend registers [list $x $y $late $early]
      }
      foreach {table value compare} [list latest $late > earliest $early <] {
        if { ![dict exists [set $table] $class] || [expr "$value $compare [dict get [set $table] $class]"] } {
          dict set $table $class $value
        }
      }
    }
    # The pin's arrival is that at the loads of the port's net: the SDC's
    # driving cell and the wire to the first buffer
    set pin_arrival 0.0
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    foreach load [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
      set pin_arrival [expr {max($pin_arrival, [chain_clock_arrival $load max $corner])}]
    }
    foreach class {register sram} {
      if { [dict exists $latest $class] } {
        puts [format "Clock %s %s: %s insertion %.1f to %.1f ps, %.1f ps from the pin's arrival of %.1f ps" \
                $stage $corner $class [dict get $earliest $class] [dict get $latest $class] \
                [expr {[dict get $latest $class] - $pin_arrival}] $pin_arrival]
      }
    }
    set all_late [concat [dict values $latest]]
    set all_early [concat [dict values $earliest]]
    puts [format "Clock %s %s: skew %.1f ps over registers and SRAMs, %.1f ps over registers" \
            $stage $corner [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}] \
            [expr {[dict get $latest register] - [dict get $earliest register]}]]

    # SRAM lead on its neighbours, mean arrival against mean arrival
    set reach [expr {$::env(CHAIN_SRAM_NEIGHBOURHOOD) * [[ord::get_db_block] getDbUnitsPerMicron]}]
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
    if { [info exists leads] } {
      puts [format "Clock %s %s: SRAM lead on registers nearby %.1f to %.1f ps" $stage $corner \
              [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      unset leads
    }
  }
}
