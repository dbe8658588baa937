# Partition views for the top: LEF, and Liberty at the one corner loaded

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The views take the SDC without port drivers: write_timing_model would
# count the clock port's driving cell into every arc.
set ::csm_mode views
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(ABSTRACT_DIR)
if { $::env(CORNER) == "WC" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/csm_chain.lef
  write_timing_model -library_name csm_chain_slow $::env(ABSTRACT_DIR)/csm_chain_slow.lib
} elseif { $::env(CORNER) == "TC" } {
  write_timing_model -library_name csm_chain_typical $::env(ABSTRACT_DIR)/csm_chain_typical.lib
} else {
  write_timing_model -library_name csm_chain_fast $::env(ABSTRACT_DIR)/csm_chain_fast.lib
}
