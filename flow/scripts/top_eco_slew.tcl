# Slew repair of the ECO by sizing, on the parasitics as read

# Load pins over the target (ps) at any corner
proc eco_slew_pins { target } {
  set_max_transition $target [current_design]
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match *VIOLATED* $line] } {
      utl::error FLW 973 "ECO slew: cannot read the slew report line '$line'."
    }
  }
  set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]
  return [lsort -unique $pins]
}

# The worst slew (ps) over the loads of a net
proc eco_worst_load_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc eco_usable { cell } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $cell] } {
      return 0
    }
  }
  return 1
}

# Drivers of the nets over the target (ps) sized up; partition, SRAM,
# input port and flop pins, which have no larger drive, buffered with the
# given cell
proc eco_size_for_slew { target buffer } {
  set sized 0
  set buffered 0
  set left {}
  set nets {}
  foreach name [eco_slew_pins $target] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
      continue
    }
    # An output port: the net of its block terminal
    set term [[ord::get_db_block] findBTerm $name]
    if { $term eq "NULL" || [$term getNet] eq "NULL" } {
      utl::error FLW 972 "ECO slew: no pin or port $name."
    }
    lappend nets [get_full_name [sta::find_net [[$term getNet] getName]]]
  }
  foreach net_name [lsort -unique $nets] {
    set net [get_nets $net_name]
    set dbnet [sta::sta_to_db_net $net]
    if { [$dbnet getSigType] eq "CLOCK" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set before [eco_worst_load_slew $net]
    if { [llength $driver] != 1 } {
      # An input port: the buffer stands beside its pin, so that the
      # port's driving cell meets a short wire
      set term NULL
      foreach bterm [$dbnet getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          set term $bterm
        }
      }
      if { $term eq "NULL" } {
        lappend left [format "%s %.1f ps (no driver)" $net_name $before]
        continue
      }
      set box [$term getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -net $net -buffer_name eco_slew_buffer -net_name eco_slew_net \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      incr buffered
      puts [format "ECO slew: %s from port %s, %.1f ps, buffered beside the pin, %.1f ps" $net_name \
              [$term getName] $before [eco_worst_load_slew $net]]
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set library_cell [lindex [get_lib_cells -quiet */$master] 0]
    set dbinst [sta::sta_to_db_inst $inst]
    if { [[$dbinst getMaster] isBlock] } {
      lassign [$dbinst getLocation] x y
      set pin_box [[$dbinst findITerm [get_property $driver lib_pin_name]] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -net $net -buffer_name eco_slew_buffer \
        -net_name eco_slew_net -location [list [expr {[$pin_box xCenter] / double($dbu)}] \
                                           [expr {[$pin_box yCenter] / double($dbu)}]]
      incr buffered
      puts [format "ECO slew: %s from %s, %.1f ps, buffered beside the pin, %.1f ps" $net_name \
              [get_full_name $driver] $before [eco_worst_load_slew $net]]
      continue
    }
    if { $library_cell eq "" } {
      lappend left [format "%s %.1f ps (no Liberty cell for %s)" $net_name $before $master]
      continue
    }
    if { [$dbinst getPlacementStatus] in {FIRM LOCKED COVER} || [$dbinst isDoNotTouch] } {
      lappend left [format "%s %.1f ps (%s is fixed)" $net_name $before [get_full_name $inst]]
      continue
    }
    # Larger drives of the same cell and threshold voltage, smallest first
    set candidates {}
    if { [regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> function flavour] } {
      set seen {}
      foreach cell [get_lib_cells -quiet */${function}x*$flavour] {
        set cell_name [get_name $cell]
        if { $cell_name in $seen || ![regexp "^${function}x\[0-9p\]+f?${flavour}\$" $cell_name]
             || ![eco_usable $cell_name] || [get_property $cell area] <= [get_property $library_cell area] } {
          continue
        }
        lappend seen $cell_name
        lappend candidates [list [get_property $cell area] $cell_name]
      }
    }
    if { [llength $candidates] == 0 } {
      # No larger drive (a scan flop): a buffer beside its output
      set pin_box [[$dbinst findITerm [get_property $driver lib_pin_name]] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -net $net -buffer_name eco_slew_buffer \
        -net_name eco_slew_net -location [list [expr {[$pin_box xCenter] / double($dbu)}] \
                                           [expr {[$pin_box yCenter] / double($dbu)}]]
      incr buffered
      puts [format "ECO slew: %s from %s (%s), %.1f ps, buffered beside the pin, %.1f ps" $net_name \
              [get_full_name $driver] $master $before [eco_worst_load_slew $net]]
      continue
    }
    set best $master
    set best_slew $before
    foreach candidate [lsort -real -index 0 $candidates] {
      replace_cell $inst [lindex $candidate 1]
      set slew [eco_worst_load_slew $net]
      if { $slew < $best_slew } {
        set best [lindex $candidate 1]
        set best_slew $slew
      }
      if { $slew <= $target } {
        break
      }
    }
    replace_cell $inst $best
    if { $best ne $master } {
      incr sized
      puts [format "ECO slew: %s %s to %s, %.1f to %.1f ps" $net_name $master $best \
              $before $best_slew]
    }
    if { $best_slew > $target } {
      lappend left [format "%s %.1f ps (%s)" $net_name $best_slew $best]
    }
  }
  puts "ECO slew: $sized drivers sized up, $buffered partition, SRAM, port or flop pins buffered, [llength $left] nets left over the target"
  foreach line $left {
    puts "ECO slew left: $line"
  }
}
