# Slice sign-off configuration. Paths follow the flow's build folders.
include = "signoff/psw_slice.limits.toml"
design = "designs/psw_slice.json"

[files]
synth = "build/psw_slice/1_synth.v"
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

# Slice port budgets in func and bist, set from the placed and the routed top (doc/slice_budgets.rst);
# every port in shift, and the test pins, at 40% of the clock period
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["blk_valid", "blk_last", "blk_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["cand_valid", "cand_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["wreq_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["wfill_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["wdone"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["mv_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["bist_start"]
modes = ["func", "bist"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["blk_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["cand_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["wreq_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["wreq_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["mv_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 5.9]

[[timing.port]]
name = ["mv_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["bist_done"]
modes = ["func", "bist"]
output_ns = [0.0, 2.1]

[[timing.port]]
name = ["bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 2.1]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20


[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models/psw_sram_model.sv", "tb/sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models/psw_sram_model.sv", "tb/sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# The slice is tested in place by the top's bench, whose band needs this macro's model.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models/psw_sram_model.sv", "tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[allow]]
what = "unread_input"
names = ["cand_data[62]", "cand_data[63]"]
reason = "the two top bits of cand_data are padding in the candidate format and carry no data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
