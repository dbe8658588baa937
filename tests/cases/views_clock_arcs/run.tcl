# One level of the case in openroad: the model as write_timing_model
# writes it (LEVEL_raw.lib), then with views_clock_arcs (LEVEL.lib)

set case [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEWS_CASE_LEVEL)
set out $::env(VIEWS_CASE_OUT)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macros {}
if { $level == "top" } {
  read_lef $case/partition.lef
  set macros [list $out/partition.lib]
  read_liberty $out/partition.lib
}
read_verilog $case/$level.v
link_design case_$level
read_sdc $case/constraints.sdc

report_clock_latency -include_internal_latency
write_timing_model -library_name case_${level}_slow $out/${level}_raw.lib
file copy -force $out/${level}_raw.lib $out/$level.lib
source $case/../../../flow/scripts/views_clock_arcs.tcl
views_clock_arcs $out/$level.lib $macros {BUFx4_ASAP7_75t_R Y}
