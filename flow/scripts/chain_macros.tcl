# SRAM row along the north edge of the partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Banks by name: the last number in the wrapper's path is the bank, and
# banks 0 to 3 are set A.
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fakeram7_256x32" } {
    continue
  }
  set path [regsub {/[^/]*$} [$inst getName] {}]
  if { ![regexp {(\d+)\D*$} $path -> bank] } {
    utl::error FLW 921 "SRAM row: no bank number in [$inst getName]."
  }
  dict set banks $bank $inst
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 922 "SRAM row: banks [lsort -integer [dict keys $banks]], expected 0 to 7."
}

# Set A from the west edge facing east (mirrored), set B from the east
# edge facing west, so that every pin edge looks at the middle of the row.
# The channel on each pin side holds the collar and the hold buffers.
set channel $::env(CHAIN_SRAM_CHANNEL)
set width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
# place_macro puts the pins on the M4 tracks (0.048 um), so the row is
# rounded down to that grid to stay inside the core.
set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
foreach position {0 1 2 3} {
  set x [expr {$core_left + $position * ($width + $channel)}]
  set inst [dict get $banks $position]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  puts "SRAM row: bank $position at [format %.3f $x] MY"

  set x [expr {$core_right - $width - $position * ($width + $channel)}]
  set inst [dict get $banks [expr {$position + 4}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  puts "SRAM row: bank [expr {$position + 4}] at [format %.3f $x] R0"
}
