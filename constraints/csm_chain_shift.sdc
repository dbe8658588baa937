# csm_chain in scan shift
set csm_mode shift

# Scan shift, every chain at the tester's clock
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] csm_chain.sdc]
