# Rondavel-CSM receive-chain partition (csm_chain)
include = "signoff/csm_chain.limits.toml"
design = "designs/csm_chain.json"

[vars]
results = "build/flow/csm_chain/results/asap7/csm_chain/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csm_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csm_chain_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csm_chain_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csm_chain_bist.sdc"]

# Pin budgets, the top's part of each spine path (see the constraints document).
# The chain-end latches open at the falling edge, so scan_out leaves the top
# less of the cycle. The entries are read in order.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Macros
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Only in the top's bench, which tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Scan is stitched by placement, after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so only the layout has them"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latch at the end of every chain, ahead of its scan_out pin"

[[allow]]
what = "unread_input"
names = ["xc_beat*"]
reason = "the exchange answers each partition's commands in order, so the partition takes answers by order; the beat number is compared only by the answer_order assertion in csm_exchange, in simulation"

[power]
macro_mw = { fakeram7_256x32 = 1.5 }
