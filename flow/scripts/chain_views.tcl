# Partition views for the top from the final database, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# No port drivers here: write_timing_model would count the clock port's
# driving cell into every arc.
set ::csm_mode views
set ::clock_tree_built 1
read_sdc $::env(CHAIN_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
set corner [dict get {WC slow TC typical BC fast} $::env(CORNER)]
set model $::env(ABSTRACT_DIR)/csm_chain_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/csm_chain.lef
}
write_timing_model -library_name csm_chain_$corner $model

# Clock insertion arcs from the sinks, with BUFx4 as the other modes' SDC
# drives the port
source $::env(FLOW_SCRIPTS)/views_clock_arcs.tcl
views_clock_arcs $model $::env(ADDITIONAL_LIBS) {BUFx4_ASAP7_75t_R Y}
