# Criccieth-PSFP DRC with the kit's extra rules
include = "signoff/psfp.limits.toml"
name = "psfp-extra-drc-$revision"
design = "design.json"
patience = 4

[vars]
revision = "base"
layout = "build/psfp/final"

# A release of over 10,000 cells leaves the extra rules out, so this configuration runs them alone with drc.
[files]
synth = "build/psfp/synth/psfp.v"
def = "$layout/psfp.def"
gds = "$layout/psfp.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
