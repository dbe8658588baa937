# Partition outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area, and what the scan swap will add
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set scan_extra [expr {$scan_extra + $::env(SCAN_CHAINS) * [master_area $lockup]}]

# The core is sized for the final database: cells grow by CHAIN_GROWTH from
# the scan netlist through repair, the tree and routing, while the SRAMs
# count at their outline.
set scan_area [expr {$cell_area + $scan_extra}]
set final_area [expr {$scan_area * $::env(CHAIN_GROWTH)}]
set core_area [expr {($final_area + $macro_area) / $::env(CHAIN_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(CHAIN_ASPECT))}]
set width [expr {$height * $::env(CHAIN_ASPECT)}]

# Rows in pairs under the followpin rails (0.54 um), width on the common
# grid of the site and the M5 tracks (0.432 um)
set height [expr {ceil($height / 0.54) * 0.54}]
set width [expr {ceil($width / 0.432) * 0.432}]

puts "Outline: synthesized cells [format %.1f $cell_area] um2 with $flops flops,\
  scan adds [format %.1f $scan_extra] um2"
puts "Outline: [format %.1f $scan_area] um2 x $::env(CHAIN_GROWTH)\
  = [format %.1f $final_area] um2 of cells on the final database"
puts "Outline: ([format %.1f $final_area] + [format %.1f $macro_area] of SRAM)\
  / $::env(CHAIN_UTILIZATION) = [format %.1f $core_area] um2 of core"
puts "Outline: derived core [format %.3f $width] x [format %.3f $height] um"

# CHAIN_CORE_SIZE holds the outline still once the top depends on it
if { [env_var_exists_and_non_empty CHAIN_CORE_SIZE] } {
  lassign $::env(CHAIN_CORE_SIZE) width height
  puts "Outline: core held at $width x $height um"
}

# Clearance for the pins and the row ends
set margin 1.08
set die_width [format %.3f [expr {$width + 2 * $margin}]]
set die_height [format %.3f [expr {$height + 2 * $margin}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$margin + $width}]] \
                        [format %.3f [expr {$margin + $height}]]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
