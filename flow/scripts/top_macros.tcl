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

# Profile SRAMs lie along the spine in two pairs, the north pair with its
# pin edges down and the south pair with its pin edges up, so that the
# engine sits in one band between the four pin edges. Lying, an SRAM takes
# 33.25 um of the spine's horizontal tracks on M2 and M4 instead of 84, and
# M5 to M7 cross it freely. Read data ends face the middle, where the read
# select gathers them.
set srams [by_number $block fakeram7_256x256]
if { [lsort -integer [dict keys $srams]] != {0 1 2 3} } {
  utl::error FLW 944 "Top macros: profile SRAMs [dict keys $srams], expected 0 to 3."
}
set master [[dict get $srams 0] getMaster]
set sram_length [expr {[$master getHeight] / double($dbu)}]
set sram_depth [expr {[$master getWidth] / double($dbu)}]

# The engine band is centred between the exchange pin fields of the west
# and east partitions, which it serves alike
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

set gap $::env(TOP_SRAM_CHANNEL)
set band $::env(TOP_ENGINE_GAP)
set west [expr {round(($middle - $gap / 2 - $sram_length) / 0.432) * 0.432}]
set east [expr {$west + $sram_length + $gap}]
set spine_middle [expr {$die_height / 2}]
set north [expr {round(($spine_middle + $band / 2) / 0.54) * 0.54}]
set south [expr {round(($spine_middle - $band / 2 - $sram_depth) / 0.54) * 0.54}]

# Orientation by pin edge and read end: R90 pins down, read data east;
# MXR90 pins down, read data west; MYR90 pins up, read data east; R270
# pins up, read data west
foreach number {0 1 2 3} x [list $west $east $west $east] y [list $north $north $south $south] \
        orientation {R90 MXR90 MYR90 R270} {
  set inst [dict get $srams $number]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts "Top macros: profile SRAM $number at [format %.3f $x] [format %.3f $y] $orientation"
}
puts "Top macros: engine band [format %.3f [expr {$south + $sram_depth}]] to\
  [format %.3f $north] um, centred at x [format %.3f $middle] between the exchange pin fields\
  at [format %.3f [lindex $field_middles 0]] and [format %.3f [lindex $field_middles 1]] um"

# Soft blockages over the two corridors where the west partitions' output
# pins and the east partitions' input pins open onto the spine. Both
# bundles run through there past the SRAM pairs, and the first global
# routes overflowed there wherever placement had put logic in them.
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
    set bottom [expr {round(($north + $sram_depth) * $dbu) + $halo}]
    set top [$box yMin]
  } else {
    set bottom [$box yMax]
    set top [expr {round($south * $dbu) - $halo}]
  }
  set blockage [odb::dbBlockage_create $block $first $bottom $last $top]
  $blockage setSoft
  puts "Top macros: soft blockage [format %.3f [expr {$first / double($dbu)}]]\
    [format %.3f [expr {$bottom / double($dbu)}]] [format %.3f [expr {$last / double($dbu)}]]\
    [format %.3f [expr {$top / double($dbu)}]] where [$west_inst getName]'s outputs meet\
    [$east_inst getName]'s inputs"
}
