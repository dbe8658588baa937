# csm_top in functional mode
set csm_mode func

# Functional mode holds the test logic idle and uses the SRAMs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] csm_top.sdc]
