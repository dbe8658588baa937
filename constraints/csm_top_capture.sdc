# csm_top in scan capture
set csm_mode capture

# Launch-on-capture at speed, with the SRAMs bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] csm_top.sdc]
