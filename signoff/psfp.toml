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
