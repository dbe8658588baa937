# Rondavel-CSM top level (csm_top) in scan shift, for the power and static drop that the test group asks for at the activity of the shift simulation
include = "signoff/csm_top.toml"
name = "csm_top-shift"

# make power-shift-top writes the activity. Sign-off takes only plusargs
# or a run of the testbench as its workload, so its power check refuses
# this one, and the ir check has no power to work from (scan and memory
# BIST document, section "Shift power").
[vars]
activity = "build/measure/shift_power/top/shift.vcd"

[power]
mode = "shift"
workload = "$activity"
