# Clock insertion arcs of a written timing model, set from the level's sinks

# write_timing_model chooses the earliest and the latest sink of a clock
# with a hard macro's own insertion (the macro's clock tree path arcs)
# added, but writes only the latency to the macro's clock pin, so a top
# whose latest sinks sit inside its partitions got a maximum below its
# minimum. It also counts latches and times the port on an ideal edge.
# views_clock_arcs measures each clock port's insertion again in the same
# session, over flops and macros as make measure counts them and with the
# slew of the SDC's driving cell at the port, and writes it over both arcs.

# Clock tree path arcs of the macros in the given Liberty files, as
# {cell {min {rise R fall F} max {rise R fall F}}} in ps
proc views_macro_insertion { files } {
  set found {}
  foreach file $files {
    set stream [open $file rb]
    set text [read $stream]
    close $stream
    if { [file extension $file] == ".gz" } {
      set text [zlib gunzip $text]
    }
    if { [regexp {time_unit\s*:\s*"1ns"} $text] } {
      set unit 1000.0
    } elseif { [regexp {time_unit\s*:\s*"1ps"} $text] } {
      set unit 1.0
    } else {
      error "views_clock_arcs: $file gives no time_unit of 1ps or 1ns"
    }
    set cells [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?[^")]+"?\s*\)} $text]
    lappend cells [list [string length $text] 0]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
      set start [lindex $cells $index 0]
      set end [lindex $cells [expr {$index + 1}] 0]
      set group [string range $text $start $end]
      regexp {cell\s*\(\s*"?([^")]+)"?\s*\)} $group -> cell
      set arcs {}
      foreach side {min max} {
        set pattern [string map [list SIDE $side] \
          {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);}]
        set matches [regexp -all -inline $pattern $group]
        if { [llength $matches] == 3 } {
          lassign $matches -> rise fall
          dict set arcs $side [dict create rise [expr {$rise * $unit}] fall [expr {$fall * $unit}]]
        } elseif { [llength $matches] > 3 } {
          error "views_clock_arcs: $cell in $file has several clock pins with clock tree path arcs"
        }
      }
      if { [dict size $arcs] == 2 } {
        dict set found $cell $arcs
      } elseif { [dict size $arcs] == 1 } {
        error "views_clock_arcs: $cell in $file has only one of the clock tree path arcs"
      }
    }
  }
  return $found
}

proc views_beyond { value bound side } {
  return [expr {$side == "min" ? $value < $bound : $value > $bound}]
}

# Latency of a sink from each edge of its clock, early (min) or late (max),
# as {source_edge {latency pin_edge}}. Only propagated clock paths count:
# a pin behind a clock gate also sees the gate's enable as data.
proc views_sink_latency { pin clock side } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    set paths [$vertex path_iterator $pin_edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock mark]
           || $path_clock != [get_name $clock] } {
        continue
      }
      set edge [expr {$mark == "^" ? "rise" : "fall"}]
      set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$clock time $edge]]}]
      if { ![dict exists $found $edge] || [views_beyond $latency [lindex [dict get $found $edge] 0] $side] } {
        dict set found $edge [list $latency $pin_edge]
      }
    }
    $paths finish
  }
  return $found
}

# Latency at the loads of a port's net, {side {edge ps}}, each the mean over
# the loads
proc views_port_loads { port clock } {
  set loads {}
  set edges [[lindex [$port vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  if { ![llength $loads] } {
    error "views_clock_arcs: the net of port [get_name $port] has no load"
  }
  set found {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set sum 0.0
      foreach load $loads {
        set sum [expr {$sum + [lindex [dict get [views_sink_latency $load $clock $side] $edge] 0]}]
      }
      dict set found $side $edge [expr {$sum / [llength $loads]}]
    }
  }
  return $found
}

# Earliest and latest insertion of every clock with a port, without derates,
# over its edge-triggered sinks (flops and macros, as make measure counts
# them), each macro with its own insertion added: {port {side {edge {ps sink}}}}.
# The port is driven by the SDC's driving cell, so that the tree sees its
# slew, but none of the cell's delay is counted: OpenSTA puts the part of
# that delay which the port's load adds on the port's net, so that part is
# read off as the change at the net's loads and taken off every sink.
proc views_insertion { macro_files driver } {
  set macros [views_macro_insertion $macro_files]
  unset_timing_derate
  set found {}
  foreach clock [all_clocks] {
    set ports {}
    foreach source [$clock sources] {
      if { [$source is_top_level_port] } {
        lappend ports $source
      }
    }
    if { ![llength $ports] } {
      continue
    }
    set port [lindex $ports 0]
    if { [llength $ports] > 1 || [dict exists $found [get_name $port]] } {
      error "views_clock_arcs: [get_name $clock] and its port [get_name $port] are not one to one"
    }
    sta::worst_slack_cmd max
    set undriven [views_port_loads $port $clock]
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports [get_name $port]]
    sta::worst_slack_cmd max
    set driven [views_port_loads $port $clock]

    set extremes {}
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      foreach side {min max} {
        dict for {edge value} [views_sink_latency $pin $clock $side] {
          lassign $value latency pin_edge
          set latency [expr {$latency - [dict get $driven $side $edge] + [dict get $undriven $side $edge]}]
          if { [dict exists $macros $cell] } {
            set latency [expr {$latency + [dict get $macros $cell $side $pin_edge]}]
          }
          if { ![dict exists $extremes $side $edge]
               || [views_beyond $latency [lindex [dict get $extremes $side $edge] 0] $side] } {
            dict set extremes $side $edge [list $latency [get_full_name $pin]]
          }
        }
      }
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        if { ![dict exists $extremes $side $edge] } {
          error "views_clock_arcs: [get_name $clock] reaches no flop or macro on its $edge edge"
        }
      }
    }
    puts [format "Clock arcs %s: the driving cell adds %.1f ps at the net's loads (late rise), taken off" \
            [get_name $port] [expr {[dict get $driven max rise] - [dict get $undriven max rise]}]]
    dict set found [get_name $port] $extremes
  }
  return $found
}

# Write the measured insertion over the clock tree path arcs of each clock
# port in the model, and log the arcs before and after. The driver is the
# SDC's driving cell and its output pin, as {BUFx4_ASAP7_75t_R Y}. This
# changes the session's constraints, so it comes after every other view.
proc views_clock_arcs { model macro_files driver } {
  set insertion [views_insertion $macro_files $driver]
  set stream [open $model]
  set text [read $stream]
  close $stream
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    error "views_clock_arcs: $model is not in ps"
  }

  dict for {port extremes} $insertion {
    set start [string first "pin(\"$port\")" $text]
    if { $start < 0 } {
      error "views_clock_arcs: no pin $port in $model"
    }
    set end [string length $text]
    foreach group {pin( bus(} {
      set next [string first $group $text [expr {$start + 1}]]
      if { $next > 0 && $next < $end } {
        set end $next
      }
    }
    foreach side {min max} {
      set pattern [string map [list SIDE $side] \
        {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);}]
      if { ![regexp -start $start -indices $pattern $text -> rise_at fall_at]
           || [lindex $fall_at 1] >= $end } {
        error "views_clock_arcs: no ${side}_clock_tree_path on $port in $model"
      }
      set written [list [string range $text {*}$rise_at] [string range $text {*}$fall_at]]
      lassign [dict get $extremes $side rise] rise rise_sink
      lassign [dict get $extremes $side fall] fall fall_sink
      # Fall first, so that the rise value's indices still hold
      set text [string replace $text {*}$fall_at [format %.5f $fall]]
      set text [string replace $text {*}$rise_at [format %.5f $rise]]
      puts [format "Clock arcs %s %s: rise %.1f ps (%s), fall %.1f ps (%s); write_timing_model wrote %.1f and %.1f" \
              $port $side $rise $rise_sink $fall $fall_sink {*}$written]
    }
    foreach edge {rise fall} {
      if { [lindex [dict get $extremes min $edge] 0] > [lindex [dict get $extremes max $edge] 0] } {
        error "views_clock_arcs: $port $edge min above max"
      }
    }
  }

  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
}
