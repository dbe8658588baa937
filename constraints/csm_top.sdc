# csm_top constraints, in ps and fF

# The flow reads this file alone, with test_mode and scan_en free so that
# shift paths get hold repair; each sign-off mode sets csm_mode and its case
# analysis first. csm_mode views leaves out the port drivers.
if {![info exists csm_mode]} {
  set csm_mode flow
}

# Periods
set clk_period 909
set hclk_period 2500
set tck_period 20000
if {$csm_mode eq "shift"} {
  # One tester clock drives all three in shift
  set clk_period 10000
  set hclk_period 10000
  set tck_period 10000
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $hclk_period) / 10.0}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TAP clock
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {ceil(0.3 * $tck_period) / 10.0}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The profile SRAMs have a typical view only, so they take 10% each way.
# The partitions' SRAMs are inside their timing models.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Drivers and loads
if {$csm_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Output transitions, for the chip's receiving cells. The flow aims 10%
# under the limits (constraints document, Output transitions).
set port_slew_scale [expr {$csm_mode eq "flow" ? 0.9 : 1.0}]
set_max_transition [expr {100 * $port_slew_scale}] [all_outputs]
set_max_transition [expr {200 * $port_slew_scale}] [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_max_transition [expr {320 * $port_slew_scale}] [get_ports {tap_tdo scan_out*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# Budgets, input then output; in shift every port has 4 ns each way
if {$csm_mode eq "shift"} {
  set front_end_budget {4000 4000}
  set detector_budget {4000 4000}
  set ahb_budget {4000 4000}
  set tap_budget {4000 4000}
  set scan_budget {4000 4000}
} else {
  set front_end_budget {410 410}
  set detector_budget {455 455}
  set ahb_budget {1250 1100}
  set tap_budget {8000 8000}
  set scan_budget {250 250}
}

# Front end, west edge
set front_end_in [get_ports {fe*_valid fe*_data* fe*_last fe*_tag*}]
set front_end_out [get_ports fe*_ready]
set_input_delay {*}$core -max [lindex $front_end_budget 0] $front_end_in
set_input_delay {*}$core -min 0 $front_end_in
set_output_delay {*}$core -max [lindex $front_end_budget 1] $front_end_out
set_output_delay {*}$core -min 0 $front_end_out

# Detector, east edge
set detector_in [get_ports det_ready]
set detector_out [get_ports {det_valid det_data* det_last det_chain* det_tag* det_noise*}]
set_input_delay {*}$core -max [lindex $detector_budget 0] $detector_in
set_input_delay {*}$core -min 0 $detector_in
set_output_delay {*}$core -max [lindex $detector_budget 1] $detector_out
set_output_delay {*}$core -min 0 $detector_out

# AHB-Lite, south edge
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max [lindex $ahb_budget 0] $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max [lindex $ahb_budget 1] $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# TAP, south edge; tap_tdo leaves on the falling edge and is strobed on the rising one
set tap_in [get_ports {tap_tms tap_tdi}]
set tap_out [get_ports tap_tdo]
set_input_delay {*}$tap -max [lindex $tap_budget 0] $tap_in
set_input_delay {*}$tap -min 0 $tap_in
set_output_delay {*}$tap -max [lindex $tap_budget 1] $tap_out
set_output_delay {*}$tap -min 0 $tap_out

# Scan, south edge
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max [lindex $scan_budget 0] $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max [lindex $scan_budget 1] $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Test controls
if {$csm_mode in {flow views}} {
  set_input_delay {*}$core 0 [get_ports {test_mode scan_en}]

  # The tester changes test_mode and scan_en only between shift and capture,
  # a shift period away from any clock edge. Sign-off holds them by case
  # analysis, so the flow only has to build their fanout within that bound.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# Resets
if {$csm_mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric -max 4000 [get_ports hresetn]
  set_input_delay {*}$fabric -min 0 [get_ports hresetn]
  set_input_delay {*}$tap -max 4000 [get_ports trst_n]
  set_input_delay {*}$tap -min 0 [get_ports trst_n]
} else {
  # The fabric releases hresetn after a rising edge of hclk, and the AHB
  # slave's address phase captures it as data, so it has the AHB inputs'
  # budget and hold check
  set_input_delay {*}$fabric -max [lindex $ahb_budget 0] [get_ports hresetn]
  set_input_delay {*}$fabric -min 0 [get_ports hresetn]
}
if {$csm_mode ni {shift capture}} {
  # rst_n and trst_n are asserted asynchronously and released through a
  # csm_sync of their own domain, so each keeps a bound of one period of
  # that domain and no hold check. Capture holds both by case analysis.
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
}

# Crossings
if {$csm_mode ne "shift"} {
  # Configuration and status cross between hclk and clk through csm_cdc's
  # handshakes, which hold the data for two synchronizer delays. Each path
  # keeps a bound of one core period and no hold check.
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

  # The BIST request and its status cross between tck and clk through
  # csm_sync and a four-phase handshake, bounded in the same way.
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
