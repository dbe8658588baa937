# Top ECO on the routed database, one round a session

# Round figures, one line a mode and corner: MODE CORNER setup PS hold PS
# slew N cap N, the counts of pins over their limits
proc eco_read_figures { path } {
  if { ![file exists $path] } {
    error "ECO: no figures in $path"
  }
  set stream [open $path]
  set figures {}
  foreach line [split [read $stream] \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^(\w+) (\w+) setup (-?[0-9.]+) hold (-?[0-9.]+) slew (\d+) cap (\d+)$} $line \
             -> mode corner setup hold slew cap] } {
      close $stream
      error "ECO: unread line in $path: $line"
    }
    dict set figures "$mode $corner" [list $setup $hold $slew $cap]
  }
  close $stream
  if { [dict size $figures] == 0 } {
    error "ECO: no figures in $path"
  }
  return $figures
}

# A round loses where a mode's worst slack falls below what it was before
# by more than the tolerance. Slack above the ECO's margin counts as the
# margin, so that repair may spend slack that nothing needs.
proc eco_compare { before_path after_path setup_margin hold_margin tolerance } {
  set before [eco_read_figures $before_path]
  set after [eco_read_figures $after_path]
  set losses 0
  foreach key [lsort [dict keys $before]] {
    if { ![dict exists $after $key] } {
      error "ECO: $after_path has no figures for $key"
    }
    lassign [dict get $before $key] setup_before hold_before slew_before cap_before
    lassign [dict get $after $key] setup_after hold_after slew_after cap_after
    set verdict kept
    foreach {kind old new margin} [list setup $setup_before $setup_after $setup_margin \
                                     hold $hold_before $hold_after $hold_margin] {
      if { min($new, $margin) < min($old, $margin) - $tolerance } {
        set verdict "lost $kind"
        incr losses
      }
    }
    # Pins over the Liberty's and the SDC's slew and capacitance limits may
    # not grow. Neither limits fanout.
    foreach {kind old new} [list slew $slew_before $slew_after cap $cap_before $cap_after] {
      if { $new > $old } {
        set verdict "lost $kind"
        incr losses
      }
    }
    puts [format "ECO check %-14s setup %8.1f -> %8.1f  hold %6.1f -> %6.1f  slew %d -> %d  cap %d -> %d  %s" \
            $key $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after \
            $cap_before $cap_after $verdict]
  }
  return $losses
}

set mode $::env(TOP_ECO_MODE)
if { $mode eq "compare" } {
  set losses [eco_compare $::env(TOP_ECO_BEFORE) $::env(TOP_ECO_AFTER) $::env(TOP_ECO_SETUP_MARGIN) \
                $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_TOLERANCE)]
  if { $losses > 0 } {
    puts "ECO: [file tail $::env(TOP_ECO_AFTER)] loses against [file tail $::env(TOP_ECO_BEFORE)] in $losses figures"
    exit 1
  }
  exit 0
}

# Rounds: func repairs setup, then hold, with the flow's constraints.
# shift repairs hold between clk, hclk and tck with the shift mode's
# constraints, since one tester clock drives all three there. pins puts a
# delay cell on each pin that hold repair left and a buffer on each input
# that meets logic directly. slew repairs slew and capacitance. resets,
# after shift, puts delay cells on the pins that rst_n and trst_n reach
# under the hold margin in the shift mode. Only new
# and resized cells move, and only the nets whose pins they touch are
# routed again. check times one sign-off mode at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
set constraints [dict create func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC) pins $::env(TOP_SDC) slew $::env(TOP_SDC) \
                   hold [file join [file dirname $::env(TOP_SDC)] csm_top_func.sdc] resets $::env(TOP_SHIFT_SDC)]
if { $mode eq "check" } {
  set database 6_final.odb
  set sdc [file join [file dirname $::env(TOP_SDC)] csm_top_$::env(TOP_ECO_CHECK_MODE).sdc]
} elseif { [dict exists $constraints $mode] } {
  set database 6_1_fill.odb
  set sdc [dict get $constraints $mode]
} else {
  utl::error FLW 976 "ECO: TOP_ECO_MODE is func, shift, pins, slew, hold, resets, check or compare, not $mode."
}

# Liberty, database and parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The SDC comes after the parasitics, as sign-off reads it: port budgets
# count from the register nearest the mean arrival, and only the routed
# tree's parasitics find that register. top-16's func round read the SDC
# written after the tree, whose register came 33.9 ps late after routing,
# and its shift round chose one before reading any parasitics.
set ::clock_tree_built 1
read_sdc $sdc
if { $mode ne "check" && $sdc eq $::env(TOP_SDC) } {
  set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]
}

if { $mode eq "check" } {
  set figures [open $::env(TOP_ECO_FIGURES) w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    # No fanout count: with no fanout limit set, OpenSTA's count stops on
    # a segmentation fault
    puts $figures "$::env(TOP_ECO_CHECK_MODE) $corner setup $setup hold $hold slew $slew cap $cap"
    puts "ECO check $::env(TOP_ECO_CHECK_MODE) $corner: setup $setup ps, hold $hold ps, pins over slew $slew, capacitance $cap"
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
  close $figures
  report_check_types -max_slew -max_capacitance -violators
  exit 0
}

set block [ord::get_db_block]
puts "ECO $mode before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
if { $mode eq "func" } {
  # Setup is repaired to a wider margin than the round check's, since the
  # nets of resized cells are routed again afterwards. In top-19's first
  # func round u_profile/prepared_tag[0], repaired to over 10 ps here,
  # read 4.8 ps once routed and extracted, 1.8 ps below its figure before
  # the round, and the round was refused. No buffer move: its rebuffering
  # builds each net's tree from the incremental global route, and in
  # top-24 it stopped on u_profile/stage2_old[149], whose route reached 2
  # of its 8 pins (RSZ-0074). top-23's round had inserted no buffer for
  # setup either; sizing, pin swaps and Vt swaps did all of it.
  repair_timing -setup -setup_margin $::env(TOP_ECO_REPAIR_SETUP_MARGIN) -sequence unbuffer,sizeup,swap,vt_swap \
    -skip_last_gasp -verbose
}
if { $mode eq "shift" } {
  # The shift round repairs the hold checks that only shift has, between
  # clk, hclk and tck, which the other modes bound by a set_max_delay with
  # hold excepted. Every check within one clock is also timed by the
  # flow's constraints and repaired by the func round, which keeps the
  # setup of func, capture and bist. Top-17's first shift round repaired
  # them all, and its delay cells on the profile SRAMs' write data, which
  # the capture bypass shares, took capture setup from 7.1 to -21.3 ps.
  # These exceptions live in this session alone.
  foreach clock [all_clocks] {
    set_false_path -hold -from $clock -to $clock
  }
}
if { $mode in {func shift} } {
  # At most TOP_ECO_HOLD_PASSES passes over the failing endpoints, and
  # hold buffers up to TOP_ECO_HOLD_BUFFER_PERCENT of the instances: hold
  # repair can add buffers on one endpoint without end (top-15, top-16),
  # and only the buffer count is checked at each insertion. Hold repair
  # keeps the setup margin: with a margin of 0, top-17's first func round
  # put 118 ps delay cells on paths that setup repair had just left at
  # 10 ps, and func setup fell from 8.6 to 3.7 ps once routed.
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_ECO_SETUP_MARGIN) \
    -max_passes $::env(TOP_ECO_HOLD_PASSES) -max_buffer_percent $::env(TOP_ECO_HOLD_BUFFER_PERCENT) -verbose
}
# The hold round puts the same delay cells on the pins that the func
# sign-off mode finds under the margin. The other rounds repair on the
# flow's constraints, whose port budgets count from a register of their
# own; top-19's sign-off read fe3_data[108] to the east skid of chain 3 at
# -0.3 ps at FF, which the flow's constraints did not show.
# The resets round does the same, in the shift mode, on the paths from
# rst_n and trst_n alone. Only shift times their hold: the other modes
# bound them by a set_max_delay with hold excepted, and the shift round
# excepts hold within each clock, which takes in the inputs that count
# from that clock. In top-24 rst_n to u_reset/chain_pipeline[1] read
# -15.4 ps at FF in shift after the func and shift rounds; the pins round
# took 1.6 ps more from it and was refused. The round comes right after
# the shift round, so that later rounds are held to a met figure.
if { $mode in {pins hold resets} } {
  # repair_timing -hold leaves endpoints where a buffer on the driver
  # would take the setup of the driver's other loads below the margin
  # (RSZ-0064; top-16, and top-17's func round at xc_data D and SI pins
  # whose own setup slack was about 800 ps at FF). A delay cell on the
  # failing pin alone delays no other load. Cells are tried from the
  # smallest up: one that leaves the pin's setup under the margin is taken
  # back and the pin left, one that meets the hold margin is kept.
  set hold_margin [sta::time_ui_sta $::env(TOP_ECO_HOLD_MARGIN)]
  set setup_margin [sta::time_ui_sta $::env(TOP_ECO_SETUP_MARGIN)]
  # Paths from an input port are held to TOP_ECO_PORT_HOLD_MARGIN more.
  # Their budget counts from the register nearest the mean clock arrival,
  # which the top alone chooses among its own registers; timed flat, the
  # partitions' registers join the mean, and in top-22 the reference came
  # 11.9 ps earlier at SS (u_cdc/snapshot_chain2[14] at 372.0 ps, against
  # u_profile/stage2_mean[130] at 383.9 ps), so that fe1_data to chain 1's
  # east skid read +9.8 ps at sign-off and -2.1 ps flat.
  set port_margin [sta::time_ui_sta [expr {$::env(TOP_ECO_HOLD_MARGIN) + $::env(TOP_ECO_PORT_HOLD_MARGIN)}]]
  # The hold round holds paths from the partitions' outputs into u_cdc,
  # whose status snapshot registers have some 600 ps of setup to spare, to
  # the same margin. The partition's fast timing model gives a slower
  # clock-to-output than flat timing reads through its netlist: in top-24
  # u_chain3/sts_noise[0] to u_cdc/snapshot_chain3[0] read +8.0 ps at FF
  # alone and -2.9 ps flat (the model's 198.9 ps from the clock pin
  # against about 180 ps; the cause is not isolated). Flat timing read
  # five such paths below 0, all into u_cdc; the exchange's paths into
  # u_profile read +1.2 ps and more. Holding every path from the
  # partitions to the margin put 420 delay cells in, and capture setup
  # fell to +0.4 ps, which the round's func-mode session does not see.
  # find_timing_paths takes -slack_max in ps and converts it itself: given
  # the margin in seconds, as it was up to top-19, it found only pins
  # below 0 ps, and the pins round never found one
  set failing {}
  set pin_margin [dict create]
  foreach corner [sta::scenes] {
    foreach end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint \
                   -slack_max [expr {$::env(TOP_ECO_HOLD_MARGIN) + $::env(TOP_ECO_PORT_HOLD_MARGIN)}]] {
      set name [get_full_name [$end pin]]
      set start [get_full_name [get_property $end startpoint]]
      if { $mode eq "resets" && $start ni {rst_n trst_n} } {
        continue
      }
      if { [string first / $start] < 0
           || ($mode eq "hold" && [regexp {^u_chain[0-3]/} $start] && [string match u_cdc/* $name]) } {
        dict set pin_margin $name $port_margin
        lappend failing $name
      } elseif { [$end slack] < $hold_margin } {
        lappend failing $name
      }
    }
  }
  set failing [lsort -unique $failing]
  # The worst slack at a pin over both corners
  proc eco_pin_slack { name side } {
    set slack 1.0
    foreach corner [sta::scenes] {
      foreach end [sta::find_timing_paths -to [get_pins $name] -path_delay $side -corner $corner] {
        set slack [expr {min($slack, [$end slack])}]
      }
    }
    return $slack
  }
  # insert_buffer appends a number to the names that it is given
  proc eco_delay_cell { name cell buffer } {
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name $buffer \
                -net_name ${buffer}_net]
    return [list [eco_pin_slack $name min] [eco_pin_slack $name max] $inst]
  }
  # remove_buffers with no instance strips every buffer, the clock tree too
  proc eco_take_back { inst } {
    if { [llength $inst] != 1 || [get_property $inst ref_name] eq "" } {
      utl::error FLW 974 "ECO: no delay cell to take back."
    }
    remove_buffers $inst
  }
  proc eco_delay_cells { failing hold_margin setup_margin pin_margin } {
    set added 0
    foreach name $failing {
      set target $hold_margin
      if { [dict exists $pin_margin $name] } {
        set target [dict get $pin_margin $name]
      }
      set before_hold [eco_pin_slack $name min]
      set best ""
      foreach cell $::env(TOP_ECO_DELAY_CELLS) {
        lassign [eco_delay_cell $name $cell eco_hold_trial] hold setup inst
        eco_take_back $inst
        if { $setup < $setup_margin } {
          break
        }
        if { $hold > $before_hold } {
          set best $cell
        }
        if { $hold >= $target } {
          break
        }
      }
      if { $best ne "" } {
        lassign [eco_delay_cell $name $best eco_hold] hold setup inst
        puts [format "ECO: %s %s, hold %.1f to %.1f ps, setup %.1f ps" $name $best \
                [sta::time_sta_ui $before_hold] [sta::time_sta_ui $hold] [sta::time_sta_ui $setup]]
        incr added
      } else {
        puts [format "ECO: %s left at %.1f ps" $name [sta::time_sta_ui $before_hold]]
      }
    }
    return $added
  }
  set added [eco_delay_cells $failing $hold_margin $setup_margin $pin_margin]
  puts "ECO: $added delay cells on failing pins"

}
if { $mode eq "pins" } {
  # Every input but a clock reaches logic through a buffer. buffer_ports
  # skips inputs under case analysis, and repair may take a port's buffer
  # away (top-16's scan_in[4]), so the loads that are not buffers get one
  # of their own here.
  proc eco_port_buffers { block cell } {
    set added 0
    foreach port [get_ports -quiet *] {
      if { [get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]] } {
        continue
      }
      set net [[$block findBTerm [get_full_name $port]] getNet]
      if { $net == "NULL" } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set liberty [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if { $liberty eq "" || ![$liberty is_buffer] } {
          lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if { [llength $loads] == 0 } {
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_buffer_$added \
        -net_name port_buffer_net_$added
      puts "ECO: [get_full_name $port] meets [llength $loads] loads without a buffer; port_buffer_$added added"
      incr added
    }
    return $added
  }
  set added [eco_port_buffers $block $::env(TOP_PORT_BUFFER)]
  puts "ECO: $added port buffers added"
}
if { $mode eq "slew" } {
  # Slew on the extracted parasitics, as the last round: the driver of each
  # net with a load over the target is sized up until every load meets it,
  # and a partition pin, input port or scan flop, which cannot be sized,
  # gets a buffer beside it, then setup is repaired by sizing alone. In
  # top-18 this ran first in the func round, whose hold repair then read
  # the new nets without parasitics (EST-0027) and lost 32.1 ps of setup
  # on the east skid registers of u_ingress once routed; top-17's
  # repair_design here lost 55.7 ps on the spine nets it buffered.
  source $::env(FLOW_SCRIPTS)/top_eco_slew.tcl
  eco_size_for_slew $::env(TOP_ECO_SLEW_TARGET) $::env(TOP_ECO_SLEW_BUFFER)
  repair_timing -setup -setup_margin $::env(TOP_ECO_REPAIR_SETUP_MARGIN) -sequence sizeup,swap -skip_last_gasp -verbose
}

# New and resized cells are legalised; the others stay where they are
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the changed cells lose their wires, to be routed again
proc eco_unroute { changed } {
  set rerouted {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend rerouted $net
      }
    }
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $rerouted
}
set rerouted [eco_unroute $changed]
puts "ECO: [llength $rerouted] nets routed again"
global_connect
# The new nets may cross a few full edges; detailed routing clears them,
# and any violation it leaves stops the round below. top-19's func round
# stopped here on GRT-0116 with 228 nets to route.
source $::env(FLOW_SCRIPTS)/eco_route.tcl
eco_access_nets
global_route -end_incremental -allow_congestion
eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_${mode}_drc.rpt -allow_congestion
set report [open $::env(REPORTS_DIR)/6_0_eco_${mode}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $markers > 0 } {
  utl::error FLW 975 "ECO: detailed routing left $markers violations ($mode)."
}

filler_placement $::env(FILL_CELLS)
# In top-13's ECO, global_connect at this point stopped on 'invalid command
# name "iterm"' with the loop variables of this script at global level;
# they now live in a procedure, and a failure shows its trace
if { [catch { global_connect } failure] } {
  puts $::errorInfo
  utl::error FLW 977 "ECO: global_connect failed: $failure"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The final report reads 6_1_fill.sdc. The flow's rounds write it, with the
# register that this session found nearest the mean arrival, so that the
# report's port paths count from the same register as sign-off's.
if { $sdc eq $::env(TOP_SDC) } {
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
