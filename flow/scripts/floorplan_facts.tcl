# Floorplan and scan facts of a database, one per line, for check_floorplan.py

if { [info exists ::env(FACTS_DEF)] } {
  foreach lef $::env(FACTS_LEFS) {
    read_lef $lef
  }
  read_def $::env(FACTS_DEF)
} else {
  read_db $::env(FACTS_ODB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FACTS_FILE) w]

proc um { value } {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box { rect } {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
             || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set kind physical
  } else {
    set kind cell
  }
  set supplied 1
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ni {POWER GROUND} } {
        set supplied 0
      }
    }
  }
  puts $out "inst [$inst getName] [$master getName] $kind [$inst getPlacementStatus]\
    [box [$inst getBBox]] [$inst getOrient] $supplied"
}

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [expr {$net == "NULL" ? "SIGNAL" : [$net getSigType]}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] $type\
        [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

# Signal wires above the top routing layer
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] == "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layers {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  puts $out "wire [$net getName] [dict keys $layers]"
}

# Scan chains, traced from each scan input through buffers, scan flops and
# lockup latches to a scan output
proc next_element { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF[HL]x} $master] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^D[HL]Lx} $master] && $pin == "D" && [string match *scan_lockup* [$inst getName]] } {
        lappend found [list lockup $inst]
      } elseif { [regexp {^(BUF|HB)} $master] && $pin == "A" } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> k] } {
        lappend found [list partition $inst $k]
      }
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set net [$bterm getNet]
  set elements {}
  set end none
  while { $net != "NULL" } {
    set found [next_element $net]
    if { [llength $found] != 1 } {
      set end "fork:[llength $found]"
      break
    }
    lassign [lindex $found 0] kind object k
    if { $kind == "port" } {
      set end $object
      break
    }
    if { $kind == "partition" } {
      lappend elements "partition:[$object getName]:$k"
      set net [[$object findITerm "scan_out\[$k\]"] getNet]
      continue
    }
    lappend elements "$kind:[$object getName]"
    if { $kind == "flop" } {
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    if { [llength $elements] > 100000 } {
      set end loop
      break
    }
  }
  puts $out "chain $chain $end [join $elements { }]"
}

# First stages of synchronizers: a scan flop whose output reaches the D pin
# of a flop of the same synchronizer within three gates
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set parent [regsub {/[^/]*$} [$inst getName] {}]
  if { $parent == [$inst getName] || ![string match $::env(FACTS_SYNC_PATTERN) $parent] } {
    continue
  }
  set nets [list [[$inst findITerm QN] getNet]]
  set first 0
  for { set depth 0 } { $depth < 3 && !$first } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { $load == $inst || [string first "$parent/" [$load getName]] != 0 } {
          continue
        }
        if { [regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] == "D" } {
          set first 1
        } elseif { ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if { $first } {
    puts $out "first_stage [$inst getName] $parent"
  }
}

close $out
