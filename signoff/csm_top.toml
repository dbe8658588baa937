# Rondavel-CSM top level (csm_top)
include = ["signoff/csm_top.limits.toml", "signoff/csm_top.bumps.toml"]
design = "designs/csm_top.json"

# The top's tools run several times as long as a partition's
patience = 4

[vars]
results = "build/flow/csm_top/results/asap7/csm_top/base"
chain = "build/flow/csm_chain/results/asap7/csm_chain/eco"
views = "build/flow/csm_chain/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csm_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csm_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csm_top_bist.sdc"]

# The scan ports carry no data outside shift. They keep a core-clock budget
# there so that every path to and from them stays timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# The AHB slave's address phase captures hresetn as data, so it has the
# AHB inputs' budget
[[timing.port]]
name = ["hresetn"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.25]

# Macros
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "csm_chain"
lef = "$views/csm_chain.lef"
gds = "$chain/6_final.gds"
lib = { slow = "$views/csm_chain_slow.lib", typical = "$views/csm_chain_typical.lib", fast = "$views/csm_chain_fast.lib" }

# Scan is stitched by placement, after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so only the layout has them"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, so the upper half of each written word is ignored; SEQ and NONSEQ transfers are served alike, so only ahb_htrans[1] is read"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted with its port and released through a csm_sync of its domain; the flops have synchronous resets, so csm_reset ANDs the raw port into every released reset, and the AHB slave's address-phase capture takes hresetn directly"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["capture"]
reason = "test mode bypasses the release synchronizer, and the tester drives hresetn as a plain input; capture holds rst_n and trst_n high by case analysis, so they cross nothing there"

# Handshakes between clk, hclk and tck, each through a csm_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.h_request", "u_cdc.h_writing", "u_cdc.h_status_acknowledge", "u_cdc.c_acknowledge", "u_cdc.c_reload", "u_cdc.c_config_valid", "u_cdc.c_status_toggle", "u_cdc.c_in_reset"]
reason = "request and acknowledge of the configuration handshake, the flag of a register write in flight, the status toggle and its acknowledge, and the core-in-reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_mbist_ctrl.mbist_busy", "u_mbist_ctrl.mbist_done", "u_mbist_ctrl.mbist_not_run"]
reason = "the BIST start level from the TAP, and busy, done and not_run back to it"

# The stitched chains end where placement leaves them, one of them on a TAP
# register. The scan ports carry no data outside shift.
[[crossing]]
scheme = "other"
from = ["u_tap.data_shift*"]
to = ["scan_out"]
modes = ["func", "capture", "bist"]
reason = "a scan chain that ends on a tck register reaches scan_out, which is read only in shift mode"

# Data held while a synchronized handshake samples it
[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_*"]
reason = "the configuration set, held in hclk while the request is high and sampled by clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_*"]
reason = "the status snapshot, held in clk between toggles and copied by hclk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.mbist_fail"]
reason = "the fail map holds from done to the next start, and the TAP captures it only while the synchronized done is high"

# The partitions' SRAMs count in each partition's own run
[power]
macro_mw = { fakeram7_256x256 = 5.0 }
