# Criccieth-PSFP base sign-off
include = "signoff/psfp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/psfp/synth/psfp.v"
def = "build/psfp/final/psfp.def"
gds = "build/psfp/final/psfp.gds"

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
