# Top-level sign-off configuration. The slice is a hardened block with its own run.
# The supply feed points are generated from the routed top DEF (make supply-feeds).
include = ["signoff/narita_psw.limits.toml", "signoff/narita_psw.supply.toml"]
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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, and a segment of top flops runs ahead of every slice chain, which rewires the slices' scan_in pins. A slice reads scan_in only while scan_en is high, so the comparison holds those pins at 0."

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize"]
reason = "the block issues only INCR bursts of 8-byte beats, so ARBURST is tied to 1 and ARSIZE to 3"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring_core.ack", "u_ring_core.reload", "u_bist.bist_done"]
reason = "the request, acknowledge and reload levels of the four-phase configuration handshake, and the BIST done level, each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring_core.captured", "u_ring_core.bist_request"]
reason = "an update loads the shadow only while no request is up, and its bist_start bit is cleared at the ring edge that drops the request after seeing the core's acknowledge, which the core raises only after it has taken the shadow on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_fail", "u_bist.bist_cycles"]
to = ["u_ring.ring"]
reason = "fail bits and run length have no reset and load only in the cycle bist_done rises, so they hold until the next run ends, core resets included. The status word passes them only while the synchronized done level is high and the core reset, synchronized to the ring clock, is released"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain. The core reset also has one on the ring clock, whose output only masks the BIST result in the ring's status word"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed and both pins reach the flops directly. The tester holds them high while shifting and may pulse them in a capture cycle, which shift mode times against the scan clock."

# Release 1.2 spends at least 10% less energy on the testbench's workload than release 1.1, whose
# layout R13 read 126,003.9 nJ in its whole run (signoff 1.6d), with each slice counted at its own
# run's figure (a slice read 17,784.8 nJ there). The bench's cycle counts stay within 2% of
# release 1.1's 221.5, 888.7 and 20,489.
[[goal]]
figure = "workload_energy_nj"
max = 113403.5

[[goal]]
figure = "bench_cycles_per_block"
min = 217.07
max = 225.93

[[goal]]
figure = "bench_slice_cycles_per_block"
min = 870.93
max = 906.47

[[goal]]
figure = "bench_bist_cycles"
min = 20079.2
max = 20898.8

# The kit's extra rules take over three and a half hours at this die's size. They are left out here as at a
# release of a design over 10,000 cells, and run in a configuration generated from this one
# (make drc-extra); the slice's own run keeps them.
[decks]
extra_rules = false
