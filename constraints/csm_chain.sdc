# csm_chain constraints, in ps and fF

# The flow reads this file alone, with test_mode and scan_en free so that
# shift paths get hold repair; each sign-off mode sets csm_mode and its case
# analysis first. csm_mode views leaves out the port drivers. The pin budgets
# come from the top's floorplan (constraints document).
if {![info exists csm_mode]} {
  set csm_mode flow
}

# Period
set clk_period 909
if {$csm_mode eq "shift"} {
  set clk_period 10000
}

# Core clock, at the middle of the pin edge
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Drivers and loads
if {$csm_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Output transitions, for the top's receiving cells. The flow aims 10%
# under the limits (constraints document, Output transitions).
set port_slew_scale [expr {$csm_mode eq "flow" ? 0.9 : 1.0}]
set_max_transition [expr {100 * $port_slew_scale}] [all_outputs]
set_max_transition [expr {320 * $port_slew_scale}] [get_ports scan_out*]

# Pin budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budgets: the top's part of a spine path, and the chain-end latches
if {$csm_mode eq "shift"} {
  set spine_in 5000
  set spine_out 2000
  set scan_out_budget 2000
} else {
  set spine_in 450
  set spine_out 450
  set scan_out_budget 200
}

# Input stream and its configuration, from the ingress
set ingress_in [get_ports {in_valid in_data* in_last in_tag* cfg_*}]
set ingress_out [get_ports in_ready]
set_input_delay {*}$core -max $spine_in $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max $spine_out $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# Output stream, to the merge
set merge_in [get_ports out_ready]
set merge_out [get_ports {out_valid out_data* out_last out_tag* out_noise*}]
set_input_delay {*}$core -max $spine_in $merge_in
set_input_delay {*}$core -min 0 $merge_in
set_output_delay {*}$core -max $spine_out $merge_out
set_output_delay {*}$core -min 0 $merge_out

# Profile exchange, with the engine
set exchange_in [get_ports {xp_ready xc_*}]
set exchange_out [get_ports {xp_valid xp_command* xp_estimate* xp_tag* xp_beat* xp_data* xp_noise*}]
set_input_delay {*}$core -max $spine_in $exchange_in
set_input_delay {*}$core -min 0 $exchange_in
set_output_delay {*}$core -max $spine_out $exchange_out
set_output_delay {*}$core -min 0 $exchange_out

# Status and BIST
set status_in [get_ports bist_start]
set status_out [get_ports {sts_* bist_busy bist_done bist_fail*}]
set_input_delay {*}$core -max $spine_in $status_in
set_input_delay {*}$core -min 0 $status_in
set_output_delay {*}$core -max $spine_out $status_out
set_output_delay {*}$core -min 0 $status_out

# Reset, from the last stage of the top's reset pipeline
set_input_delay {*}$core -max $spine_in [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan; each chain ends on a latch that opens at the falling edge
set_input_delay {*}$core -max $spine_in [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Test controls
if {$csm_mode in {flow views}} {
  set_input_delay {*}$core 0 [get_ports {test_mode scan_en}]

  # The tester changes test_mode and scan_en only between shift and capture,
  # a shift period away from any clock edge. Sign-off holds them by case
  # analysis, so the flow only has to build their fanout within that bound.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# Repair aims under the kit's 320 ps slew limit. In chain-05 a net that
# global route put at 288 ps came out at 322 ps at the fast corner after
# extraction, so the flow repairs to 270 ps and sign-off keeps the limit.
if {$csm_mode eq "flow"} {
  set_max_transition 270 [current_design]
}
