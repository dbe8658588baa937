# Slew pins of a routed top against global route's estimate of the same nets

# SLEW_ROUTED names the routed database and SLEW_SPEF its parasitics (the
# sign-off SS extraction); SLEW_GRT names the global-route database, whose
# guides give the estimate. SLEW_PINS lists the pins; SLEW_OUT takes one
# line a pin.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc slew_net_facts { pin_name } {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if { [llength $drivers] == 0 } {
    set drivers [get_ports -of_objects $net]
  }
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  set slew [sta::time_sta_ui [get_property $pin slew_max]]
  set driver [get_full_name [lindex $drivers 0]]
  set cell ""
  if { [llength [get_pins -of_objects $net -filter "direction==output"]] } {
    set cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
  }
  return [list [get_full_name $net] $driver $cell $loads $slew]
}

set stage $::env(SLEW_STAGE)
if { $stage eq "routed" } {
  read_db $::env(SLEW_ROUTED)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(SLEW_SPEF)
} else {
  read_db $::env(SLEW_GRT)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set out [open $::env(SLEW_OUT) w]
set stream [open $::env(SLEW_PINS)]
set pins [split [string trim [read $stream]] \n]
close $stream
if { [llength $pins] == 0 } {
  error "slew report: no pins in $::env(SLEW_PINS)"
}
set block [ord::get_db_block]
foreach pin_name $pins {
  if { [llength [get_pins -quiet $pin_name]] == 0 } {
    puts $out "$pin_name missing"
    continue
  }
  lassign [slew_net_facts $pin_name] net driver cell loads slew
  set dbnet [$block findNet $net]
  set length 0
  if { $dbnet ne "NULL" && [$dbnet getWire] ne "NULL" } {
    set length [expr {[[$dbnet getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  }
  set hpwl 0
  if { $dbnet ne "NULL" } {
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$dbnet getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if { [llength $xs] } {
      set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                       ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double([$block getDbUnitsPerMicron])}]
    }
  }
  set dpin [get_pins -quiet $driver]
  set dslew 0
  if { [llength $dpin] } {
    set dslew [sta::time_sta_ui [get_property $dpin slew_max]]
  }
  puts $out [format "%s net=%s driver=%s cell=%s loads=%d slew=%.1f driver_slew=%.1f wire_um=%.1f hpwl_um=%.1f" \
               $pin_name $net $driver $cell $loads $slew $dslew $length $hpwl]
}
close $out
