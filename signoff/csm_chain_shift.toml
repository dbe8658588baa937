# Rondavel-CSM receive-chain partition (csm_chain) in scan shift, for its power and static drop
include = "signoff/csm_chain.limits.toml"
name = "csm_chain-shift"
design = "designs/csm_chain_shift.json"

[vars]
results = "build/flow/csm_chain/results/asap7/csm_chain/eco"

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
sdc = ["constraints/csm_chain_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Test mode holds every chip enable low, so the SRAMs draw only what their
# Liberty gives for the clock pin and leakage, with no power.macro_mw
[power]
mode = "shift"
workload = "test=shift"
from_ns = "$from"
to_ns = "$to"
