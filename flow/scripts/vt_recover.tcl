# SLVT cells back to LVT wherever the slack allows

# ABC picks the fastest flavour wherever it maps, which leaves about a third
# of the cells SLVT against the specification's 28%. A cell goes back to
# its LVT twin when every path through it keeps VT_RECOVER_MARGIN (ps) of
# setup slack, best slack first; a swap that takes it below is undone.
estimate_parasitics -placement

# A swap also changes the load on the cell's drivers, so their other
# paths count as well.
proc worst_slack_of { inst } {
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if { $net != "" } {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set margin $::env(VT_RECOVER_MARGIN)
set candidates {}
set total 0
foreach inst [get_cells *] {
  set lib_cell [get_property $inst ref_name]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $lib_cell -> vt] } {
    incr total
    if { $vt == "SL" } {
      lappend candidates [list [worst_slack_of $inst] $inst $lib_cell]
    }
  }
}
set before [llength $candidates]

set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst lib_cell
  if { $slack < $margin } {
    break
  }
  set twin [regsub {_SL$} $lib_cell {_L}]
  replace_cell $inst $twin
  if { [worst_slack_of $inst] < $margin } {
    replace_cell $inst $lib_cell
  } else {
    incr swapped
  }
}

puts "Vt recovery: $swapped of $before SLVT cells to LVT, SLVT now\
  [format %.1f [expr {100.0 * ($before - $swapped) / $total}]]% of $total cells"
