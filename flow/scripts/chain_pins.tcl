# Partition pins, all on the south edge that faces the top's spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus_bits { block pattern } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match $pattern $name] } {
      continue
    }
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
      lappend bits [list $base $index $name]
    } else {
      lappend bits [list $name -1 $name]
    }
  }
  set bits [lsort -integer -index 1 $bits]
  set bits [lsort -dictionary -index 0 $bits]
  set names {}
  foreach bit $bits {
    lappend names [lindex $bit 2]
  }
  return $names
}

# Interface order, west to east, as along the spine: the ingress at the
# west end, the profile engine in the middle, the merge at the east end.
# Exchange data goes bit by bit, xp_data[i] beside xc_data[i], because the
# engine adds and returns each bit in one slice.
set order {}
foreach pattern {
  in_valid in_ready in_last in_tag* in_data* cfg_*
  rst_n test_mode scan_en bist_*
  xp_valid xp_ready xp_command* xp_estimate* xp_tag* xp_beat*
} {
  lappend order {*}[bus_bits $block $pattern]
}
foreach pair {{xp_data xc_data} {xp_noise xc_noise}} {
  lassign $pair sent returned
  foreach bit_sent [bus_bits $block $sent*] bit_returned [bus_bits $block $returned*] {
    lappend order {*}$bit_sent {*}$bit_returned
  }
}
foreach pattern {
  xc_valid xc_beat* sts_*
  out_valid out_ready out_last out_tag* out_noise* out_data*
} {
  lappend order {*}[bus_bits $block $pattern]
}

# clk in the middle, where the top's tree arrives. Each chain starts and
# ends at the foot of its own sixth of the flops (scan_stitch.tcl).
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle clk]
set chains [llength [bus_bits $block scan_in*]]
for { set k [expr {$chains - 1}] } { $k >= 0 } { incr k -1 } {
  set length [llength $order]
  set order [linsert $order [expr {int(($k + 0.75) * $length / $chains)}] "scan_out\[$k\]"]
  set order [linsert $order [expr {int(($k + 0.25) * $length / $chains)}] "scan_in\[$k\]"]
}

# Every signal port has a place
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  if { [lsearch -exact $order [$bterm getName]] < 0 } {
    utl::error FLW 911 "Pins: [$bterm getName] matches no interface group."
  }
}
if { $signal_ports != [llength $order] } {
  utl::error FLW 912 "Pins: $signal_ports ports but [llength $order] places."
}

# Even spacing on M5 tracks, with M3 between them where M5 alone is too dense
set die [$block getDieArea]
set corner 2.0
set left [expr {[$die xMin] / double($dbu) + $corner}]
set span [expr {([$die xMax] - [$die xMin]) / double($dbu) - 2 * $corner}]
set step [expr {$span / ([llength $order] - 1)}]
set layers M5
if { $step < 0.096 } {
  set layers {M5 M3}
}
puts "Pins: [llength $order] on the south edge, [format %.3f $step] um apart on $layers"

set index 0
foreach name $order {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  if { $layer == "M5" } {
    set offset 0.012
    set track 0.048
    set size {0.024 0.2}
  } else {
    set offset 0.009
    set track 0.036
    set size {0.018 0.1}
  }
  set x [expr {$left + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $track) * $track}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size $size -force_to_die_boundary
  incr index
}
