# Before legalising the top

# A cell that repair left over a partition or an SRAM is moved to the
# nearest edge of that macro, outside its halo, so that the legaliser
# finds a row nearby. In one top run repair_design left a wire buffer of
# scan_in[5] 25 um inside a south partition, and detailed placement
# failed on it (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [$box xMin]
  set y [$box yMin]
  foreach macro $macros {
    if {$x + $width <= [$macro xMin] || $x >= [$macro xMax] || $y + $height <= [$macro yMin] || $y >= [$macro yMax]} {
      continue
    }
    # The nearest side that lies on the die
    set best {}
    foreach {side nx ny} [list \
        west [expr {[$macro xMin] - $margin - $width}] $y \
        east [expr {[$macro xMax] + $margin}] $y \
        south $x [expr {[$macro yMin] - $margin - $height}] \
        north $x [expr {[$macro yMax] + $margin}]] {
      if {$nx < [$die xMin] || $ny < [$die yMin] || $nx + $width > [$die xMax] || $ny + $height > [$die yMax]} {
        continue
      }
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      set x [lindex $best 1]
      set y [lindex $best 2]
      incr moved
      puts "Top placement: [$inst getName] moved off a macro by [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um"
    }
  }
}
puts "Top placement: $moved cells moved off the macros before legalising"
