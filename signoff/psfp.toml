# Criccieth-PSFP base sign-off
include = "signoff/psfp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/psfp/synth/psfp.v"
def = "build/psfp/final/psfp.def"
gds = "build/psfp/final/psfp.gds"

# Clock and reset inputs
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "apb_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# Scan ports in mission mode, with the descriptor link's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Functional ports while shifting
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vd_*"
modes = ["shift"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "time_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The kit's extra DRC rules run on one core for over an hour at this size, and a release leaves them out too
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after placement, so synthesis has no scan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk flops to apb_clk flops; it is open while clk is low, so the apb_clk flop keeps half a shift period of hold"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the completer takes a transfer up in its setup phase and holds PREADY low until the core answers, so the access phase needs no PENABLE"

# Crossings of the APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.request_tag", "u_config.ack", "u_config.ack_tag"]
reason = "four-phase request and acknowledge levels with their tag bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_strb", "u_apb.request_addr"]
reason = "held stable by the APB side from before the request rises until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.ack_err", "u_config.ack_rdata"]
reason = "held stable by the core from before the acknowledge rises until the request falls, and taken by the APB side only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core reset port, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stages"]
reason = "APB reset port, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_config.core_running"]
reason = "the core's running state, which the core reset clears at once; its fall and its rise reach the APB side through a two-flop synchronizer, and a transfer that waits on the core ends with PSLVERR once the synchronized state shows the reset"
