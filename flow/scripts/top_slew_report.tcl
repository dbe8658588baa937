# Slew pins of the routed top, on the extraction and on global route's estimate

# SLEW_STAGE routed reads the variant's final database and parasitics,
# finds every load pin over its limit in the func mode and writes them to
# SLEW_PINS; grt reads the global-route database with its estimate and
# reports the same pins. Each writes one line a pin to SLEW_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SLEW_STAGE)
if { $stage eq "routed" } {
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif { $stage eq "grt" } {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  utl::error FLW 971 "Slew report: SLEW_STAGE is routed or grt, not $stage."
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

if { $stage eq "routed" } {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match *VIOLATED* $line] } {
      utl::error FLW 970 "Slew report: cannot read '$line'."
    }
  }
  set stream [open $::env(SLEW_PINS) w]
  puts $stream [join [lsort -unique $pins] \n]
  close $stream
}

set stream [open $::env(SLEW_PINS)]
set pins [split [string trim [read $stream]] \n]
close $stream
set out [open $::env(SLEW_OUT) w]
foreach name $pins {
  if { $name eq "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 969 "Slew report: no pin $name."
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $drivers] == 1 } {
    set driver "[get_full_name $drivers] [get_property [get_cells -of_objects $drivers] ref_name]"
    set driver_slew [format %.1f [get_property $drivers slew_max]]
  } else {
    set driver "[get_full_name [get_ports -of_objects $net]] port"
    set driver_slew -
  }
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  puts $out [format "%s %s slew %.1f net %s driver %s driver_slew %s loads %d" $name $stage \
               [get_property $pin slew_max] [get_full_name $net] $driver $driver_slew $loads]
}
close $out
