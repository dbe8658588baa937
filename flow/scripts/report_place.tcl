# Placed timing, cell counts and the worst paths by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] 3_place.sdc
estimate_parasitics -placement

# Cells as placed, without fill and taps
set block [ord::get_db_block]
set cells 0
set flops 0
set area 0.0
set vt_count [dict create L 0 R 0 SL 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
       || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [regexp {^SDF[HL]x} [$master getName]] } {
    incr flops
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }
}
puts "Cells: $cells placed, [format %.1f $area] um2, $flops scan flops"
dict for {vt count} $vt_count {
  puts "Cells: $vt [format %.1f [expr {100.0 * $count / $cells}]]%"
}

report_worst_slack -max -digits 1
report_tns -digits 1

# Failing endpoints by the units at both ends
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  set key "$from -> $to"
  set slack [get_property $path slack]
  if { ![dict exists $units $key] } {
    dict set units $key [list 0 $slack]
  }
  lassign [dict get $units $key] count worst
  dict set units $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
set rows {}
dict for {key value} $units {
  lappend rows [list $key {*}$value]
}
puts "Failing endpoints by unit, start -> end: count, worst slack (ps)"
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst
  puts [format "  %-50s %6d %8.1f" $key $count $worst]
}

report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
