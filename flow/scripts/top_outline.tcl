# Top outline from the partition's abstract

set partition [[ord::get_db] findMaster csm_chain]
if { $partition == "NULL" } {
  utl::error FLW 941 "Top outline: no csm_chain abstract loaded."
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$partition getWidth] / double($dbu)}]
set height [expr {[$partition getHeight] / double($dbu)}]

# Two partitions side by side across each half, with a channel at both die
# edges and one between them; the spine runs between the two pairs.
set edge $::env(TOP_EDGE_CHANNEL)
set die_width [expr {2 * $width + 2 * $edge + $::env(TOP_MIDDLE_CHANNEL)}]
set die_height [expr {2 * $height + 2 * $edge + $::env(TOP_SPINE)}]

# Rows in pairs under the followpin rails, width on the site and M5 grid
set die_width [format %.3f [expr {ceil($die_width / 0.432) * 0.432}]]
set die_height [format %.3f [expr {ceil($die_height / 0.54) * 0.54}]]

set margin 1.08
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$die_width - $margin}]] \
                        [format %.3f [expr {$die_height - $margin}]]]
puts "Top outline: partition [format %.3f $width] x [format %.3f $height] um,\
  die $die_width x $die_height um"
