include = "signoff/hatchetfish_jd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hatchetfish_jd.v"
def = "build/route/hatchetfish_jd.def"
gds = "build/route/hatchetfish_jd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
