# CI checks on a placed database: every endpoint constrained, every name in
# the SDC matched, every macro legal, every supply pin connected.
#
#   CHECK_ODB=... CHECK_SDC=... [CHECK_LIBS=...] openroad -exit -no_init scripts/check_placed.tcl

set failures 0

proc fail {what} {
  global failures
  incr failures
  puts "check_placed: FAIL $what"
}

proc pass {what} {
  puts "check_placed: pass $what"
}

# Libraries: by default the kit's slow views in every flavour and the SRAMs'
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_LIBS)] && $::env(CHECK_LIBS) ne ""} {
  set libs $::env(CHECK_LIBS)
} else {
  set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
  lappend libs $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram7_256x256.lib
}
suppress_message STA 1212
suppress_message ORD 2056
foreach lib $libs {
  read_liberty $lib
}

foreach name {CHECK_ODB CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_placed: FAIL $name is not set or names no file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints, recording each name that matches nothing
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unwatched
proc ::sta::sta_warn {id msg} {
  global unmatched
  if {[regexp {not found|no valid objects|matches no|ignored} $msg]} {
    lappend unmatched "STA-$id $msg"
  }
  ::sta::sta_warn_unwatched $id $msg
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "the SDC stops with: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unwatched ::sta::sta_warn
if {[llength $unmatched]} {
  fail "[llength $unmatched] constraints match nothing: [join [lrange $unmatched 0 9] {; }]"
} else {
  pass "every name in $::env(CHECK_SDC) matches"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
  set names [lrange [regexp -all -inline {\n  (\S+)} $report] 1 end]
  fail "$count unconstrained endpoints: [join [lrange [lsearch -all -inline -not $names "\n*"] 0 9] { }]"
} else {
  pass "no unconstrained endpoint"
}

# Macros: placed, inside the core, on the manufacturing grid, upright or
# mirrored only, and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "$name is $status"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name is turned [$inst getOrient]"
  }
}
foreach one $macros {
  foreach other $macros {
    if {[$one getId] >= [$other getId]} {
      continue
    }
    set a [$one getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$one getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  fail "[llength $illegal] macro faults: [join [lrange $illegal 0 9] {; }]"
} else {
  pass "[llength $macros] macros legal"
}

# Supply pins: each on a net of its kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins on no net of their kind: [join [lrange $loose 0 9] { }]"
} else {
  pass "every supply pin connected"
}

# Macros reach the grid
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]]} {
    lappend supplies [$net getName]
  }
}
if {![llength $supplies]} {
  fail "the database has no power grid"
}
foreach net $supplies {
  set report ""
  if {[catch {tee -quiet -variable report [list check_power_grid -net $net]} message] && $message ne "PSM-0069"} {
    fail "check_power_grid on $net stopped with $message"
    continue
  }
  set cut {}
  foreach inst $macros {
    if {[string first "Unconnected instance [$inst getName]/" $report] >= 0} {
      lappend cut [$inst getName]
    }
  }
  if {[llength $cut]} {
    fail "$net does not reach [join $cut { }]"
  } else {
    pass "$net reaches every macro"
  }
}

puts "check_placed: $failures failed"
exit [expr {$failures > 0}]
