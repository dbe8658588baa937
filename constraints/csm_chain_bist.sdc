# csm_chain in memory BIST
set csm_mode bist

# BIST runs in functional mode, through the SRAM collars
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The sequencer's collar select holds 1 from its start to the end of the
# run, so the collars pass only the BIST inputs while the March runs (QN
# low). Func leaves the select free and times both legs and its own edges.
set_case_analysis 0 [get_pins {u_mbist/select$*/QN}]

source [file join [file dirname [info script]] csm_chain.sdc]
