# Partitions at the corners, profile SRAMs in the middle of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set edge $::env(TOP_EDGE_CHANNEL)

proc by_number { block master } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      if { ![regexp {(\d+)\D*$} [regsub {/u_macro$} [$inst getName] {}] -> number] } {
        utl::error FLW 942 "Top macros: no number in [$inst getName]."
      }
      dict set found $number $inst
    }
  }
  return $found
}

# Partitions: u_chain0 north-west, 1 north-east, 2 south-west, 3 south-east.
# The south pair is mirrored about the x axis so that all four pin edges
# face the spine.
set partitions [by_number $block csm_chain]
if { [lsort -integer [dict keys $partitions]] != {0 1 2 3} } {
  utl::error FLW 943 "Top macros: partitions [dict keys $partitions], expected 0 to 3."
}
set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set west $edge
set east [expr {$die_width - $edge - $width}]
set north [expr {$die_height - $edge - $height}]
set south $edge
foreach {number x y orientation} [list 0 $west $north R0 1 $east $north R0 \
                                        2 $west $south MX 3 $east $south MX] {
  place_macro -macro_name [[dict get $partitions $number] getName] \
    -location [list $x $y] -orientation $orientation
}

# Profile SRAMs upright in one row across the middle of the spine, pin
# edges toward the engine between the second and the third
set srams [by_number $block fakeram7_256x256]
if { [lsort -integer [dict keys $srams]] != {0 1 2 3} } {
  utl::error FLW 944 "Top macros: profile SRAMs [dict keys $srams], expected 0 to 3."
}
set master [[dict get $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(TOP_SRAM_CHANNEL)
set row [expr {4 * $sram_width + 2 * $channel + $::env(TOP_ENGINE_GAP)}]
set left [expr {($die_width - $row) / 2}]
set spine_middle [expr {$die_height / 2}]
set y [expr {round(($spine_middle - $sram_height / 2) / 0.048) * 0.048}]
set x_positions [list $left \
                   [expr {$left + $sram_width + $channel}] \
                   [expr {$left + $row - 2 * $sram_width - $channel}] \
                   [expr {$left + $row - $sram_width}]]
foreach number {0 1 2 3} orientation {MY MY R0 R0} x $x_positions {
  place_macro -macro_name [[dict get $srams $number] getName] \
    -location [list $x $y] -orientation $orientation
  puts "Top macros: profile SRAM $number at [format %.3f $x] [format %.3f $y] $orientation"
}
