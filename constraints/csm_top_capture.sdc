# csm_top in scan capture
set csm_mode capture

# Launch-on-capture at speed, with the SRAMs bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n and trst_n high from the last shift to the
# capture pulses, as every input but the clocks. In test mode they would
# reach the flops' synchronous resets directly at 909 ps, which no tester
# drives, so capture times the logic out of reset.
set_case_analysis 1 [get_ports {rst_n trst_n}]

source [file join [file dirname [info script]] csm_top.sdc]
