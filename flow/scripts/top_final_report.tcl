# Final figures of the top, each corner on its own parasitics

# The stock report reads the SPEF once for both corners, which left the
# fast corner's hold some picoseconds off sign-off. ASAP7 has one set of
# extraction rules, so each corner reads the same file.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/top_clock_latency.tcl
top_clock_report final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
