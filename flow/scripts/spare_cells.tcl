# Spare cells for metal-only changes, after global placement

# A group of spare cells stands at each point of an even grid over the
# placement area (SPARE_AREA core or spine), SPARE_COLUMNS by SPARE_ROWS,
# less the points on a macro. Every input of a group is tied low by the
# group's own tie cell and every output is left open. The gates and the
# tie cells are dont_touch, so that repair neither sizes nor removes them.
# The flops are left free, since a dont_touch flop stops the tree builder,
# and nothing in the flow edits a flop that has no timing path.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of a group (floorplan document, Spare cells)
set spare_group {
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Placement area: the core, or at the top the spine between the partitions
set core [$block getCoreArea]
set x_min [$core xMin]
set x_max [$core xMax]
set y_min [$core yMin]
set y_max [$core yMax]
set keepouts {}
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
if { $::env(SPARE_AREA) == "spine" } {
  set middle [expr {($y_min + $y_max) / 2}]
  set spine_bottom $y_min
  set spine_top $y_max
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(SPARE_PARTITION_MASTER) } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] < $middle } {
      set spine_bottom [expr {max($spine_bottom, [$box yMax] + $margin)}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin] - $margin)}]
    }
  }
  set y_min $spine_bottom
  set y_max $spine_top
}

proc on_keepout { keepouts x y } {
  foreach box $keepouts {
    lassign $box left bottom right top
    if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
      return 1
    }
  }
  return 0
}

# Groups on the grid
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]
set groups 0
set cells 0
set left_out 0
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr {int($x_min + ($column + 0.5) * ($x_max - $x_min) / $columns)}]
    set y [expr {int($y_min + ($row + 0.5) * ($y_max - $y_min) / $rows)}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    if { [on_keepout $keepouts $x $y] } {
      incr left_out
      continue
    }
    set group [format "spare_%02d" $groups]
    incr groups

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind name count} $spare_group {
      set master [$db findMaster $name]
      if { $master == "NULL" } {
        utl::error FLW 960 "Spare cells: no master $name."
      }
      for { set index 0 } { $index < $count } { incr index } {
        set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }

    # Side by side on the row at the point, legalized later
    set place_x $x
    foreach inst $members {
      $inst setLocation $place_x $y
      $inst setPlacementStatus PLACED
      incr place_x [[$inst getMaster] getWidth]
      incr cells
    }
  }
}

# Supplies first: global_connect passes over dont_touch cells
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie_lo [$net getName]] } {
    $net setDoNotTouch 1
  }
}

puts "Spare cells: $groups groups of [expr {$cells / max(1, $groups)}] cells, $cells in all, $left_out grid points on a macro left out"
if { $groups == 0 } {
  utl::error FLW 961 "Spare cells: no group placed."
}
