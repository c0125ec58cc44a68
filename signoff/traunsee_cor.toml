include = "signoff/traunsee_cor.limits.toml"
design = "design.json"

[files]
synth = "build/synth/traunsee_cor.v"
def = "build/flow/results/ihp-sg13g2/traunsee_cor/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/traunsee_cor/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan ports stand in the RTL and are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "AHB-Lite burst and protection attributes carry no meaning for a slave with single-cycle register and buffer access"

[power]
workload = "test=workload"
