# The kit's extra DRC rules on the final layout, which the block's own configuration leaves out
# because each of their six parts runs single-threaded over the whole die for up to two hours
include = "signoff/traunsee_cor.limits.toml"
name = "traunsee_cor_drc"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/traunsee_cor/base"

[files]
synth = "build/synth/traunsee_cor.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[decks]
extra_rules = true
