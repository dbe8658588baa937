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

# Sign-off simulates a hardened block as its RTL, which has no chains, so the
# top's chains drive the RTL copies' pins with random data and an assertion
# fails (bist_alone in csm_bank_xbar). The copies are therefore simulated as
# the partition's final netlist, and they shift. A block with a model counts
# at its Liberty power, which is none, so power.macro_mw below adds the
# power_mw of the partition's shift run.
[[macro]]
name = "csm_chain"
lef = "$views/csm_chain.lef"
gds = "$chain/6_final.gds"
lib = { slow = "$views/csm_chain_slow.lib", typical = "$views/csm_chain_typical.lib", fast = "$views/csm_chain_fast.lib" }
model = ["$chain/6_final.v"]

# Power over the second and third loads, as in the partition's run. The
# partition's figure must be renewed with each run of
# signoff/csm_chain_shift.toml (make power-shift-signoff checks it). Test mode
# holds every chip enable low, so the profile SRAMs get no power.macro_mw and
# draw only what their Liberty gives for the clock pin and leakage.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "second_load_ns"
to_ns = "shift_end_ns"
macro_mw = { csm_chain = 7.152 }
