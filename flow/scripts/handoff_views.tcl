# Hand-off views of one level from its final database, one corner or mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
file mkdir $folder
set ::clock_tree_built 1

if { [env_var_exists_and_non_empty HANDOFF_MODE] } {
  # One mode, written back with the port budgets resolved against the built
  # tree, so that the file needs neither this repository nor the sign-off
  # installation that the source SDC reads. The parasitics come first, so
  # that the budgets take the register that sign-off takes.
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/${design}_$::env(HANDOFF_MODE).sdc
} else {
  # No port drivers: write_timing_model would count the clock port's
  # driving cell into every arc
  set ::csm_mode views
  read_sdc $::env(SDC_FILE)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]

  set corner $::env(HANDOFF_CORNER)
  write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
  if { $corner == "slow" } {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  }

  # Clock insertion arcs from the sinks, with the macros' own models (the
  # partition's at the top); BUFx4 as the other modes' SDC drives the ports
  source $::env(FLOW_SCRIPTS)/views_clock_arcs.tcl
  views_clock_arcs $folder/${design}_$corner.lib $::env(ADDITIONAL_LIBS) {BUFx4_ASAP7_75t_R Y}
}
