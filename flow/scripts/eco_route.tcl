# Detailed routing of an ECO on a routed database. The router can stop
# with DRT-1231 (a pin without access point) on a net that the ECO did not
# touch (chain-09 beside a split leaf's buffer; chain-14 on a scan flop's
# SE pin in u_exchange, in both rounds, with only four leaf buffers moved
# in the first). Its neighbours' wires from the routed base, the clock leaf
# beside it among them, are the likely cause. Each pin named so is kept in
# RESULTS_DIR/eco_access_pins.txt and the round stops; the make recipe runs
# the round again from its start, and every round that finds the file
# takes the wires of the nets of every cell within 2 um of those pins off
# before it routes at all (the partition's second round gets the first's
# file). Routing again in the session where the router had stopped left
# chain-14's second round at 56 violations from 15,771; from a fresh
# session with the file it routed clean in four passes.
#
# Violations left after routing have the wires of their nets taken off,
# global-routed again and routed once more, twice at most; the caller
# judges what is left. Further arguments go to the incremental global
# route.

# The signal nets of every cell within 2 um of an instance
proc eco_nets_near { block inst } {
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 2 * $dbu}]
  set y0 [expr {[$box yMin] - 2 * $dbu}]
  set x1 [expr {[$box xMax] + 2 * $dbu}]
  set y1 [expr {[$box yMax] + 2 * $dbu}]
  set nets {}
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if { [$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1 } {
      continue
    }
    if { [[$other getMaster] isBlock] } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The instance of a pin as the router names it, escapes and all; a name
# without them is tried too
proc eco_pin_inst { block pin } {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {"\\" ""} $name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 978 "ECO: no instance for the pin $pin that the router named."
  }
  return $inst
}

# Takes off the wires of the nets near the pins listed in the results'
# eco_access_pins.txt, inside an incremental global route that is open
proc eco_access_nets {} {
  set block [ord::get_db_block]
  set file $::env(RESULTS_DIR)/eco_access_pins.txt
  if { ![file exists $file] } {
    return 0
  }
  set stream [open $file]
  set pins [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  set ::eco_access_pins $pins
  set nets {}
  foreach pin $pins {
    lappend nets {*}[eco_nets_near $block [eco_pin_inst $block $pin]]
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $nets] nets near [llength $pins] pins of eco_access_pins.txt routed again"
  return [llength $nets]
}

proc eco_detailed_route { drc_report args } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A pin that stops the router again after its neighbourhood was
  # routed again stops the round for good
  set seen [expr {[info exists ::eco_access_pins] ? $::eco_access_pins : {}}]
  set cleanups 0
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      # Violations left where the ECO's cells crowd the routing (chain-14's
      # hold round: 56, on nets of u_egress, u_window and a twiddle ROM):
      # the wires of every signal net named in the report are taken off,
      # global-routed again and routed once more, twice at most. The
      # caller judges what is left.
      set report [open $drc_report]
      set text [read $report]
      close $report
      set names {}
      foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        foreach { match name } [regexp -all -inline {net:(\S+)} $line] {
          lappend names $name
        }
      }
      set nets {}
      foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if { $net == "NULL" } {
          set net [$block findNet [string map {"\\" ""} $name]]
        }
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          lappend nets $net
        }
      }
      if { ![llength $nets] || [incr cleanups] > 2 } {
        return
      }
      puts "ECO: [regexp -all -line {^\s*violation type} $text] violations left; [llength $nets] nets in them routed again"
      global_route -start_incremental
      foreach net $nets {
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental {*}$args
      continue
    }
    set pins {}
    foreach { match pin } [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    if { $attempt > 3 || ![llength $pins] } {
      error $message
    }
    set record [open $::env(RESULTS_DIR)/eco_access_pins.txt a]
    foreach pin $pins {
      if { [lsearch -exact $seen $pin] >= 0 } {
        utl::error FLW 977 "ECO: $pin has no access point again after its nets were routed again."
      }
      eco_pin_inst $block $pin
      puts $record $pin
    }
    close $record
    utl::error FLW 979 "ECO: [llength $pins] pins without access point ([join $pins {, }]), kept in\
      eco_access_pins.txt; the round runs again from its start."
  }
}
