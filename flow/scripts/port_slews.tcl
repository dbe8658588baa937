# Worst transition at the output ports by group, at SS on the final parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set groups [dict create]
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} group
  regsub {^fe\d_} $group {fe<c>_} group
  set slew [get_property [sta::get_port_pin $port] slew_max]
  if { $slew == 0.0 } {
    utl::error FLW 980 "Port slews: no slew read at $name."
  }
  if { ![dict exists $groups $group] || $slew > [lindex [dict get $groups $group] 1] } {
    dict set groups $group [list $name $slew]
  }
}
dict for {group worst} $groups {
  puts [format "Port slew: %-18s %-22s %7.1f ps" $group [lindex $worst 0] [lindex $worst 1]]
}
