# csm_top in memory BIST
set csm_mode bist

# BIST runs in functional mode, through the SRAM collars
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] csm_top.sdc]
