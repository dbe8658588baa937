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

# Profile SRAMs stand upright in one row across the middle of the spine,
# the west pair mirrored so that every pin edge faces the middle, where
# the engine sits between the inner pair. The outer SRAMs' pins face the
# back of the inner ones across a channel, which their wires leave on M3,
# M5 and M7. Turned on their side, as from top-03 to top-10, the SRAMs'
# M4 pins have no access point at all: the via's M4 enclosure is wider
# than the 0.024 um pin and lands on the macro's obstruction (DRT-0073).
set srams [by_number $block fakeram7_256x256]
if { [lsort -integer [dict keys $srams]] != {0 1 2 3} } {
  utl::error FLW 944 "Top macros: profile SRAMs [dict keys $srams], expected 0 to 3."
}
set master [[dict get $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# The engine is centred between the exchange pin fields of the west and
# east partitions, which it serves alike
set field_middles {}
foreach number {0 1} {
  set low {}
  set high {}
  foreach iterm [[dict get $partitions $number] getITerms] {
    if { [string match {xp_data*} [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  if { $low == {} } {
    utl::error FLW 946 "Top macros: no xp_data pins on partition $number."
  }
  lappend field_middles [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0 / $dbu}]
}
set middle [expr {([lindex $field_middles 0] + [lindex $field_middles 1]) / 2}]

set channel $::env(TOP_SRAM_CHANNEL)
set engine $::env(TOP_ENGINE_WIDTH)
set inner_west [expr {$middle - $engine / 2 - $sram_width}]
set inner_east [expr {$middle + $engine / 2}]
set row [expr {($die_height - $sram_height) / 2}]

# place_macro puts the pins on the M4 tracks
foreach number {0 1 2 3} x [list [expr {$inner_west - $channel - $sram_width}] $inner_west \
                                 $inner_east [expr {$inner_east + $sram_width + $channel}]] \
        orientation {MY MY R0 R0} {
  set inst [dict get $srams $number]
  place_macro -macro_name [$inst getName] -location [list $x $row] -orientation $orientation
  puts "Top macros: profile SRAM $number at [format %.3f $x] [format %.3f $row] $orientation"
}
set sram_bottom [expr {[[[dict get $srams 0] getBBox] yMin] / double($dbu)}]
set sram_top [expr {[[[dict get $srams 0] getBBox] yMax] / double($dbu)}]
puts "Top macros: engine [format %.3f [expr {$inner_west + $sram_width}]] to\
  [format %.3f $inner_east] um, centred at x [format %.3f $middle] between the exchange pin fields\
  at [format %.3f [lindex $field_middles 0]] and [format %.3f [lindex $field_middles 1]] um"

# Soft blockages over the two corridors where the west partitions' output
# pins and the east partitions' input pins open onto the spine. Both
# bundles run through there past the SRAMs, and the first global routes
# overflowed there wherever placement had put logic in them.
proc pin_span { inst patterns } {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$iterm getBBox]
        lappend low [$box xMin]
        lappend high [$box xMax]
      }
    }
  }
  if { $low == {} } {
    utl::error FLW 947 "Top macros: no $patterns pins on [$inst getName]."
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach {west_number east_number} {0 1 2 3} {
  set west_inst [dict get $partitions $west_number]
  set east_inst [dict get $partitions $east_number]
  set first [lindex [pin_span $west_inst {out_*}] 0]
  set last [lindex [pin_span $east_inst {in_* cfg_*}] 1]
  set box [$west_inst getBBox]
  if { $west_number == 0 } {
    set bottom [expr {round($sram_top * $dbu) + $halo}]
    set top [$box yMin]
  } else {
    set bottom [$box yMax]
    set top [expr {round($sram_bottom * $dbu) - $halo}]
  }
  set blockage [odb::dbBlockage_create $block $first $bottom $last $top]
  $blockage setSoft
  puts "Top macros: soft blockage [format %.3f [expr {$first / double($dbu)}]]\
    [format %.3f [expr {$bottom / double($dbu)}]] [format %.3f [expr {$last / double($dbu)}]]\
    [format %.3f [expr {$top / double($dbu)}]] where [$west_inst getName]'s outputs meet\
    [$east_inst getName]'s inputs"
}
