# Output port drivers to their pins, after global placement

# Global placement leaves a port buffer where its fanin pulls it, and the
# wire from there to the pin then sets the transition that the receiving
# cell sees. Each output's own driver goes to the row site nearest its pin,
# so that the long wire lies ahead of it, where repair can buffer it, and
# detailed placement legalizes it from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

proc nearest_site { rows x y width } {
  set best {}
  set best_distance 1e30
  foreach row $rows {
    lassign $row row_x row_y row_x_max orient
    set site_x [expr {min(max($x - $width / 2, $row_x), $row_x_max - $width)}]
    set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
    if { $distance < $best_distance } {
      set best [list $site_x $row_y $orient]
      set best_distance $distance
    }
  }
  return $best
}

set moved 0
set skipped {}
set farthest 0.0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
    lappend skipped [$bterm getName]
    continue
  }
  set driver [[lindex $iterms 0] getInst]
  if { [[$driver getMaster] isBlock] || [$driver isFixed] } {
    lappend skipped [$bterm getName]
    continue
  }

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$driver getMaster] getWidth]
  lassign [nearest_site $rows $pin_x $pin_y $width] site_x site_y orient
  lassign [$driver getLocation] old_x old_y
  set farthest [expr {max($farthest, (abs($old_x - $site_x) + abs($old_y - $site_y)) / double($dbu))}]
  $driver setOrient $orient
  $driver setLocation $site_x $site_y
  $driver setPlacementStatus PLACED
  incr moved
}

puts "Port drivers: $moved moved to their pins, the farthest by [format %.1f $farthest] um"
if { [llength $skipped] > 0 } {
  puts "Port drivers: [llength $skipped] outputs without a driver of their own: [lrange $skipped 0 19]"
}
