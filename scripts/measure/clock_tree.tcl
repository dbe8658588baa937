# Flat timing of csm_top with its partition copies, one mode a run (sta -exit)

set flat_check clock_tree
set corners {slow fast}
source [file join [file dirname [info script]] flat_design.tcl]
set mode [setting FLAT_MODE]

# Slack at each corner
set missed {}
foreach corner $corners {
  foreach {check side} {setup -max hold -min} {
    set slack [sta::worst_slack $side -corner $corner]
    figure flat_${check}_slack_${mode}_${corner}_ps $slack
    if {$slack < 0} {
      lappend missed "$check slack [format %.1f $slack] ps in $mode at $corner"
    }
  }
}

# Worst paths, then the worst through the partitions' pins: where those
# miss, the split of the port budgets between the levels is wrong
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
set boundary {}
foreach copy $copies {
  lappend boundary {*}[get_pins -quiet $copy/*]
}
if {![llength $boundary]} {
  fail "the partition copies have no pins"
}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    fail "no $check path through a partition pin"
  }
  # One path a group: the worst of them
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  figure flat_${check}_slack_${mode}_partition_pins_ps $worst
  report_checks -through $boundary -path_delay $side -group_path_count 1
}

# Clock latency of a sink's active edge, latest over the paths at one corner
proc active_edge {pin} {
  set edge rise
  set vertex [lindex [$pin vertices] 0]
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

proc latency {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set source_edge rise
  set paths [$vertex path_iterator [active_edge $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_corner path_clock mark]} {
      continue
    }
    if {$path_corner ne $corner || $path_clock ne $clock} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set source_edge $edge
    }
  }
  $paths finish
  return [list $latest $source_edge]
}

# Insertion and skew of clk over every flop and macro, at SS with the late derate
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lassign [latency $pin clk slow] time edge
  if {$time ne ""} {
    lappend sinks [list [sta::time_sta_ui $time] [get_full_name $pin] $edge]
  }
}
if {![llength $sinks]} {
  fail "clk reaches no flop or macro"
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin latest_edge
puts "clk sinks: [llength $sinks], earliest $earliest_pin, latest $latest_pin"

# The driving cell counted whole. OpenSTA puts on the port only the delay
# that the port's load adds to the driving cell, its delay less its delay
# unloaded, but the specification counts the cell's whole delay. The cell
# is timed alone, on the edge that reaches the latest sink, once the flat
# design is done with: unloaded for the part to add, and on the clk net's
# load for the whole delay.
set driver_cell BUFx4_ASAP7_75t_R
sta::redirect_string_begin
report_net -corner slow -digits 4 clk
set net_report [sta::redirect_string_end]
if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $net_report -> low_cap load]} {
  fail "cannot read the load of the clk net"
}
set stream [file tempfile driver_file clock_driver.v]
puts $stream "module clock_driver (a, y);\n input a;\n output y;\n $driver_cell u_driver (.A(a), .Y(y));\nendmodule"
close $stream
read_verilog $driver_file
link_design clock_driver
create_clock -name reference -period 10000
set_input_delay 0 -clock reference [get_ports a]
set_input_transition 0 [get_ports a]
set_output_delay 0 -clock reference [get_ports y]
set_timing_derate -late 1.05
proc driver_delay {load edge} {
  set_load $load [get_ports y]
  set ends [find_timing_paths -path_delay max -${edge}_to [get_ports y] -corner slow]
  if {![llength $ends]} {
    fail "cannot time $::driver_cell alone"
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}
set driver_unloaded [driver_delay 0 $latest_edge]
set driver_whole [driver_delay $load $latest_edge]
file delete $driver_file

set insertion [expr {$latest + $driver_unloaded}]
set skew [expr {$latest - $earliest}]
figure flat_clock_driver_ps $driver_whole
figure flat_clock_driver_unloaded_ps $driver_unloaded
figure flat_insertion_${mode}_ps $insertion
figure flat_skew_${mode}_ps $skew
if {$insertion > 595} {
  lappend missed "insertion [format %.1f $insertion] ps at $latest_pin is over 595 ps"
}
if {$skew > 100} {
  lappend missed "skew [format %.1f $skew] ps from $earliest_pin to $latest_pin is over 100 ps"
}

if {[llength $missed]} {
  fail [join $missed "; "]
}
puts "PASS clock_tree $mode"
