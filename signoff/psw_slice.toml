# Slice sign-off configuration. Paths follow the flow's build folders.
include = "signoff/psw_slice.limits.toml"
design = "designs/psw_slice.json"

[files]
synth = "build/psw_slice/synth/psw_slice.v"
def = "build/psw_slice/final/psw_slice.def"
gds = "build/psw_slice/final/psw_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/psw_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/psw_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
