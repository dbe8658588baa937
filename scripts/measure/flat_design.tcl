# One level's final netlist and parasitics in an OpenSTA session, with a
# partition's netlist and SPEF read once for each of its copies. The
# script that sources this sets flat_check, its name in messages, and
# corners.

proc fail {message} {
  puts "FAIL $::flat_check: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

set design [setting FLAT_DESIGN]
set sdc [readable [setting FLAT_SDC]]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set copies {}
if {[info exists ::env(FLAT_PARTITION_COPIES)]} {
  set copies [string trim $::env(FLAT_PARTITION_COPIES)]
}
if {[llength $copies]} {
  set partition_netlist [readable [setting FLAT_PARTITION_NETLIST]]
}
set top_spef [readable [setting FLAT_TOP_SPEF]]
if {[llength $copies]} {
  set partition_spef [readable [setting FLAT_PARTITION_SPEF]]
}
foreach corner $corners {
  foreach lib [setting FLAT_[string toupper $corner]_LIBS] {
    readable $lib
  }
}

# A note on the kit's Liberty that every ASAP7 session prints
suppress_msg 1212

# Libraries
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting FLAT_[string toupper $corner]_LIBS] {
    read_liberty -corner $corner $lib
  }
}

# Flat netlist
if {[llength $copies]} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design $design
foreach copy $copies {
  if {[get_cells -quiet $copy] eq ""} {
    fail "$design has no instance $copy"
  }
}

# Constraints, before the parasitics: OpenSTA times a set_load given after
# the SPEF wrongly until the SPEF is read again. The port budgets refer to
# the built tree, whose register nearest the mean is then picked without
# parasitics; the timing itself uses them.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics, the partition's read once for each copy. ASAP7 has one set
# of extraction rules, so every corner takes the same SPEF. Each
# read_spef -corner replaces that corner's parasitics in this OpenSTA, so
# the files are read for all corners together.
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $partition_spef
}

# Annotation. A SPEF that missed its copies leaves thousands of drivers
# without parasitics; unconnected outputs are listed too and don't count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      incr unannotated
    }
  }
}
set instances [llength [get_cells -hierarchical *]]
puts "Parasitics: $unannotated connected drivers unannotated, $instances instances"
if {$unannotated > 0.02 * $instances} {
  fail "$unannotated drivers have no parasitics; check the SPEF files and FLAT_PARTITION_COPIES"
}
