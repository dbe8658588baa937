# csm_top in memory BIST
set csm_mode bist

# BIST runs in functional mode, through the SRAM collars
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each profile SRAM's collar select is a register of the BIST controller
# that holds 1 from the first March element to the end of the flush, so
# the collars pass only the BIST inputs while the March runs (QN low).
# Func leaves the select free and times both legs and its own edges.
set_case_analysis 0 [get_pins {u_mbist_ctrl/g_sram*.select$*/QN}]

source [file join [file dirname [info script]] csm_top.sdc]
