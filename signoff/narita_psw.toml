# Top-level sign-off configuration. The slice is a hardened block with its own run.
include = "signoff/narita_psw.limits.toml"
design = "designs/narita_psw.json"

[files]
synth = "build/narita_psw/1_synth.v"
def = "build/narita_psw/final/narita_psw.def"
gds = "build/narita_psw/final/narita_psw.gds"

[[mode]]
name = "func"
sdc = ["constraints/narita_psw_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/narita_psw_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/narita_psw_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models/psw_sram_model.sv", "tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models/psw_sram_model.sv", "tb/sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models/psw_sram_model.sv", "tb/sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "psw_slice"
lef = "build/psw_slice/final/psw_slice.lef"
gds = "build/psw_slice/final/psw_slice.gds"
lib = { slow = "build/psw_slice/final/psw_slice_slow.lib", typical = "build/psw_slice/final/psw_slice_typ.lib", fast = "build/psw_slice/final/psw_slice_fast.lib" }
report = "build/signoff/psw_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
