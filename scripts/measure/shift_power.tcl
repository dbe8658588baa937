# Power of one level in scan shift, on the activity of its shift simulation (sta -exit)

set flat_check shift_power
set corners typical
source [file join [file dirname [info script]] flat_design.tcl]
set activity [readable [setting POWER_ACTIVITY]]
set scope [setting POWER_SCOPE]
set shift_period [setting POWER_SHIFT_PERIOD]

# The simulation shifts at the STIL's period and OpenSTA clocks the clock
# network at the SDC's, so the two must be the same
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {abs($period - $shift_period) > 0.5} {
    fail "clock [get_name $clock] has a period of $period ps in $sdc, the simulation shifts at $shift_period ps"
  }
}

# Activity of the window
read_vcd -scope $scope $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts vcd]} {
  fail "no pin of $design takes its activity from $activity under $scope"
}
set pins 0
dict for {source count} $counts {
  incr pins $count
}
set annotated_pct [expr {100.0 * [dict get $counts vcd] / $pins}]
puts [format "FIGURE shift_annotated_pins_pct_%s %.2f" $design $annotated_pct]
if {$annotated_pct < 95} {
  fail [format "only %.2f%% of the pins of %s take their activity from the simulation" $annotated_pct $design]
}

# Power at the typical corner
sta::redirect_string_begin
report_power -digits 4
set report [sta::redirect_string_end]
puts $report
foreach group {Sequential Combinational Clock Macro Total} {
  set number {([0-9.eE+-]+)}
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
    fail "cannot read the $group row of the power report"
  }
  set name [string tolower $group]
  if {$group eq "Total"} {
    foreach part {internal switching leakage} {
      puts [format "FIGURE shift_%s_power_mw_%s %.3f" $part $design [expr {1000 * [set $part]}]]
    }
    puts [format "FIGURE shift_power_mw_%s %.3f" $design [expr {1000 * $total}]]
  } else {
    puts [format "FIGURE shift_%s_power_mw_%s %.3f" $name $design [expr {1000 * $total}]]
  }
}
puts "PASS shift_power $design"
