include = "signoff/brioude_cal.limits.toml"
design = "design.json"

[files]
synth = "build/synth/brioude_cal.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brioude_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brioude_cal_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brioude_cal_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
