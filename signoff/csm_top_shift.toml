# Rondavel-CSM top level (csm_top) in scan shift, for its power and static drop
include = ["signoff/csm_top.limits.toml", "signoff/csm_top.bumps.toml"]
name = "csm_top-shift"
design = "designs/csm_top_shift.json"

# The top's tools run several times as long as a partition's
patience = 4

[vars]
results = "build/flow/csm_top/results/asap7/csm_top/eco"
chain = "build/flow/csm_chain/results/asap7/csm_chain/eco"
views = "build/flow/csm_chain/views"
chain_report = "build/signoff/csm_chain-shift/report.json"

# Power window, from figures of the bench: the second and third loads,
# with random data in and out. -D from=shift_start_ns -D to=second_load_ns
# takes the first load instead, which shifts out the state after reset.
from = "second_load_ns"
to = "shift_end_ns"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "shift"
sdc = ["constraints/csm_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Each partition copy counts with the power of the partition's own shift run
[[macro]]
name = "csm_chain"
lef = "$views/csm_chain.lef"
gds = "$chain/6_final.gds"
lib = { slow = "$views/csm_chain_slow.lib", typical = "$views/csm_chain_typical.lib", fast = "$views/csm_chain_fast.lib" }
report = "$chain_report"

# Test mode holds every chip enable low, so the profile SRAMs draw only what
# their Liberty gives for the clock pin and leakage, with no power.macro_mw
[power]
mode = "shift"
workload = "test=shift"
from_ns = "$from"
to_ns = "$to"
