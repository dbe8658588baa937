# Top pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports { block patterns } {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND} } {
        if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
          lappend bits [list $base $index $name]
        } else {
          lappend bits [list $name -1 $name]
        }
      }
    }
    foreach bit [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]] {
      if { [lindex $bit 2] ni $names } {
        lappend names [lindex $bit 2]
      }
    }
  }
  return $names
}

# Pins in a row from first to last (um along the edge), alternating
# between two layers of the edge's direction
proc place_row { names edge first last layers } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($last - $first) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$first + $index * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along 0] }
    }
    # The pin lies along its layer, one wire wide, so that the wire that
    # meets it continues it as one rectangle: across the west and east
    # edges on the horizontal layers, across the south edge on the
    # vertical ones. Pins drawn two widths wide and across their layer
    # left 1,665 'Rect Only' routing violations, bends, and M5 widths of
    # an even multiple of the minimum in top-12.
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [expr {$width / double($dbu)}]
    if { $edge eq "south" } {
      set size [list $width 0.3]
    } else {
      set size [list 0.3 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "Top pins: [llength $names] on the $edge edge, [format %.3f $step] um apart on $layers"
}

# The spine band, between the two pairs of partitions
set partition [[ord::get_db] findMaster csm_chain]
set height [expr {[$partition getHeight] / double($dbu)}]
set spine_bottom [expr {$::env(TOP_EDGE_CHANNEL) + $height + 2}]
set spine_top [expr {$die_height - $::env(TOP_EDGE_CHANNEL) - $height - 2}]
set spine_middle [expr {$die_height / 2}]

# Front end on the west edge of the spine, chains 0 and 1 above the
# middle (north partitions), 2 and 3 below
set north_inputs [ports $block {fe0_* fe1_*}]
set south_inputs [ports $block {fe3_* fe2_*}]
place_row [lreverse $north_inputs] west [expr {$spine_middle + 1}] $spine_top {M4 M6}
place_row $south_inputs west $spine_bottom [expr {$spine_middle - 1}] {M4 M6}

# Detector on the east edge of the spine
place_row [ports $block {det_valid det_ready det_last det_chain* det_tag* det_noise* det_data*}] \
  east $spine_bottom $spine_top {M4 M6}

# Clock, resets, AHB, TAP and test on the south edge, centred under the
# channel between the south partitions, with clk in the middle
set south [ports $block {
  hclk hresetn ahb_* tck trst_n tap_* rst_n
  test_mode scan_en scan_in* scan_out*
}]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk]
set span [expr {[llength $south] * 0.128}]
set first [expr {$die_width / 2 - $span / 2}]
place_row $south south $first [expr {$first + $span}] {M7 M5}

# Every signal port has a place
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 945 "Top pins: [$bterm getName] has no place."
  }
}
