include = "signoff/gbb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gbb_synth.v"
def = "build/layout/gbb_routed.def"
gds = "build/layout/gbb.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gbb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
