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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, and a segment of top flops runs ahead of every slice chain, which rewires the slices' scan_in pins. A slice reads scan_in only while scan_en is high, so the comparison holds those pins at 0."

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize"]
reason = "the block issues only INCR bursts of 8-byte beats, so ARBURST is tied to 1 and ARSIZE to 3"

# Scan into the slices
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["u_slice*.scan_in"]
reason = "a scan connection. Some top segments end in a ring flop and continue into a slice chain, whose first flop takes scan_in only while scan_en is high. In shift the ring runs on the core clock through the test clock mux, and the path is a plain scan path."

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring_core.ack", "u_ring_core.reload", "u_bist.bist_done"]
reason = "the request, acknowledge and reload levels of the four-phase configuration handshake, and the BIST done level, each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring_core.captured", "u_ring_core.bist_request"]
reason = "the shadow changes only on an update while no request is up, and the core takes it on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_fail", "u_bist.bist_cycles"]
to = ["u_ring.ring"]
reason = "fail bits and run length are latched in the cycle bist_done rises and held until the next run, and the status word passes them only while the synchronized done level is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed and both pins reach the flops directly. The tester holds them high while shifting and may pulse them in a capture cycle, which shift mode times against the scan clock."

# Supply feeds
# The top is fed at the west and east ends of its TopMetal2 straps, at x = 1 um and 4391.96 um,
# 1 um inside the die edges. The straps are 4 um wide at a 40 um pitch, VDD from y = 33.78 um and VSS
# from y = 13.78 um. These points follow the power grid script and must be redone when the die or
# the strap pitch changes.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 33.78], ["TopMetal2", 4391.96, 33.78],
  ["TopMetal2", 1.0, 73.78], ["TopMetal2", 4391.96, 73.78],
  ["TopMetal2", 1.0, 113.78], ["TopMetal2", 4391.96, 113.78],
  ["TopMetal2", 1.0, 153.78], ["TopMetal2", 4391.96, 153.78],
  ["TopMetal2", 1.0, 193.78], ["TopMetal2", 4391.96, 193.78],
  ["TopMetal2", 1.0, 233.78], ["TopMetal2", 4391.96, 233.78],
  ["TopMetal2", 1.0, 273.78], ["TopMetal2", 4391.96, 273.78],
  ["TopMetal2", 1.0, 313.78], ["TopMetal2", 4391.96, 313.78],
  ["TopMetal2", 1.0, 353.78], ["TopMetal2", 4391.96, 353.78],
  ["TopMetal2", 1.0, 393.78], ["TopMetal2", 4391.96, 393.78],
  ["TopMetal2", 1.0, 433.78], ["TopMetal2", 4391.96, 433.78],
  ["TopMetal2", 1.0, 473.78], ["TopMetal2", 4391.96, 473.78],
  ["TopMetal2", 1.0, 513.78], ["TopMetal2", 4391.96, 513.78],
  ["TopMetal2", 1.0, 553.78], ["TopMetal2", 4391.96, 553.78],
  ["TopMetal2", 1.0, 593.78], ["TopMetal2", 4391.96, 593.78],
  ["TopMetal2", 1.0, 633.78], ["TopMetal2", 4391.96, 633.78],
  ["TopMetal2", 1.0, 673.78], ["TopMetal2", 4391.96, 673.78],
  ["TopMetal2", 1.0, 713.78], ["TopMetal2", 4391.96, 713.78],
  ["TopMetal2", 1.0, 753.78], ["TopMetal2", 4391.96, 753.78],
  ["TopMetal2", 1.0, 793.78], ["TopMetal2", 4391.96, 793.78],
  ["TopMetal2", 1.0, 833.78], ["TopMetal2", 4391.96, 833.78],
  ["TopMetal2", 1.0, 873.78], ["TopMetal2", 4391.96, 873.78],
  ["TopMetal2", 1.0, 913.78], ["TopMetal2", 4391.96, 913.78],
  ["TopMetal2", 1.0, 953.78], ["TopMetal2", 4391.96, 953.78],
  ["TopMetal2", 1.0, 993.78], ["TopMetal2", 4391.96, 993.78],
  ["TopMetal2", 1.0, 1033.78], ["TopMetal2", 4391.96, 1033.78],
  ["TopMetal2", 1.0, 1073.78], ["TopMetal2", 4391.96, 1073.78],
  ["TopMetal2", 1.0, 1113.78], ["TopMetal2", 4391.96, 1113.78],
  ["TopMetal2", 1.0, 1153.78], ["TopMetal2", 4391.96, 1153.78],
  ["TopMetal2", 1.0, 1193.78], ["TopMetal2", 4391.96, 1193.78],
  ["TopMetal2", 1.0, 1233.78], ["TopMetal2", 4391.96, 1233.78],
  ["TopMetal2", 1.0, 1273.78], ["TopMetal2", 4391.96, 1273.78],
  ["TopMetal2", 1.0, 1313.78], ["TopMetal2", 4391.96, 1313.78],
  ["TopMetal2", 1.0, 1353.78], ["TopMetal2", 4391.96, 1353.78],
  ["TopMetal2", 1.0, 1393.78], ["TopMetal2", 4391.96, 1393.78],
  ["TopMetal2", 1.0, 1433.78], ["TopMetal2", 4391.96, 1433.78],
  ["TopMetal2", 1.0, 1473.78], ["TopMetal2", 4391.96, 1473.78],
  ["TopMetal2", 1.0, 1513.78], ["TopMetal2", 4391.96, 1513.78],
  ["TopMetal2", 1.0, 1553.78], ["TopMetal2", 4391.96, 1553.78],
  ["TopMetal2", 1.0, 1593.78], ["TopMetal2", 4391.96, 1593.78],
  ["TopMetal2", 1.0, 1633.78], ["TopMetal2", 4391.96, 1633.78],
  ["TopMetal2", 1.0, 1673.78], ["TopMetal2", 4391.96, 1673.78],
  ["TopMetal2", 1.0, 1713.78], ["TopMetal2", 4391.96, 1713.78],
  ["TopMetal2", 1.0, 1753.78], ["TopMetal2", 4391.96, 1753.78],
  ["TopMetal2", 1.0, 1793.78], ["TopMetal2", 4391.96, 1793.78],
  ["TopMetal2", 1.0, 1833.78], ["TopMetal2", 4391.96, 1833.78],
  ["TopMetal2", 1.0, 1873.78], ["TopMetal2", 4391.96, 1873.78],
  ["TopMetal2", 1.0, 1913.78], ["TopMetal2", 4391.96, 1913.78],
  ["TopMetal2", 1.0, 1953.78], ["TopMetal2", 4391.96, 1953.78],
  ["TopMetal2", 1.0, 1993.78], ["TopMetal2", 4391.96, 1993.78],
  ["TopMetal2", 1.0, 2033.78], ["TopMetal2", 4391.96, 2033.78],
  ["TopMetal2", 1.0, 2073.78], ["TopMetal2", 4391.96, 2073.78],
  ["TopMetal2", 1.0, 2113.78], ["TopMetal2", 4391.96, 2113.78],
  ["TopMetal2", 1.0, 2153.78], ["TopMetal2", 4391.96, 2153.78],
]
sources.VSS = [
  ["TopMetal2", 1.0, 13.78], ["TopMetal2", 4391.96, 13.78],
  ["TopMetal2", 1.0, 53.78], ["TopMetal2", 4391.96, 53.78],
  ["TopMetal2", 1.0, 93.78], ["TopMetal2", 4391.96, 93.78],
  ["TopMetal2", 1.0, 133.78], ["TopMetal2", 4391.96, 133.78],
  ["TopMetal2", 1.0, 173.78], ["TopMetal2", 4391.96, 173.78],
  ["TopMetal2", 1.0, 213.78], ["TopMetal2", 4391.96, 213.78],
  ["TopMetal2", 1.0, 253.78], ["TopMetal2", 4391.96, 253.78],
  ["TopMetal2", 1.0, 293.78], ["TopMetal2", 4391.96, 293.78],
  ["TopMetal2", 1.0, 333.78], ["TopMetal2", 4391.96, 333.78],
  ["TopMetal2", 1.0, 373.78], ["TopMetal2", 4391.96, 373.78],
  ["TopMetal2", 1.0, 413.78], ["TopMetal2", 4391.96, 413.78],
  ["TopMetal2", 1.0, 453.78], ["TopMetal2", 4391.96, 453.78],
  ["TopMetal2", 1.0, 493.78], ["TopMetal2", 4391.96, 493.78],
  ["TopMetal2", 1.0, 533.78], ["TopMetal2", 4391.96, 533.78],
  ["TopMetal2", 1.0, 573.78], ["TopMetal2", 4391.96, 573.78],
  ["TopMetal2", 1.0, 613.78], ["TopMetal2", 4391.96, 613.78],
  ["TopMetal2", 1.0, 653.78], ["TopMetal2", 4391.96, 653.78],
  ["TopMetal2", 1.0, 693.78], ["TopMetal2", 4391.96, 693.78],
  ["TopMetal2", 1.0, 733.78], ["TopMetal2", 4391.96, 733.78],
  ["TopMetal2", 1.0, 773.78], ["TopMetal2", 4391.96, 773.78],
  ["TopMetal2", 1.0, 813.78], ["TopMetal2", 4391.96, 813.78],
  ["TopMetal2", 1.0, 853.78], ["TopMetal2", 4391.96, 853.78],
  ["TopMetal2", 1.0, 893.78], ["TopMetal2", 4391.96, 893.78],
  ["TopMetal2", 1.0, 933.78], ["TopMetal2", 4391.96, 933.78],
  ["TopMetal2", 1.0, 973.78], ["TopMetal2", 4391.96, 973.78],
  ["TopMetal2", 1.0, 1013.78], ["TopMetal2", 4391.96, 1013.78],
  ["TopMetal2", 1.0, 1053.78], ["TopMetal2", 4391.96, 1053.78],
  ["TopMetal2", 1.0, 1093.78], ["TopMetal2", 4391.96, 1093.78],
  ["TopMetal2", 1.0, 1133.78], ["TopMetal2", 4391.96, 1133.78],
  ["TopMetal2", 1.0, 1173.78], ["TopMetal2", 4391.96, 1173.78],
  ["TopMetal2", 1.0, 1213.78], ["TopMetal2", 4391.96, 1213.78],
  ["TopMetal2", 1.0, 1253.78], ["TopMetal2", 4391.96, 1253.78],
  ["TopMetal2", 1.0, 1293.78], ["TopMetal2", 4391.96, 1293.78],
  ["TopMetal2", 1.0, 1333.78], ["TopMetal2", 4391.96, 1333.78],
  ["TopMetal2", 1.0, 1373.78], ["TopMetal2", 4391.96, 1373.78],
  ["TopMetal2", 1.0, 1413.78], ["TopMetal2", 4391.96, 1413.78],
  ["TopMetal2", 1.0, 1453.78], ["TopMetal2", 4391.96, 1453.78],
  ["TopMetal2", 1.0, 1493.78], ["TopMetal2", 4391.96, 1493.78],
  ["TopMetal2", 1.0, 1533.78], ["TopMetal2", 4391.96, 1533.78],
  ["TopMetal2", 1.0, 1573.78], ["TopMetal2", 4391.96, 1573.78],
  ["TopMetal2", 1.0, 1613.78], ["TopMetal2", 4391.96, 1613.78],
  ["TopMetal2", 1.0, 1653.78], ["TopMetal2", 4391.96, 1653.78],
  ["TopMetal2", 1.0, 1693.78], ["TopMetal2", 4391.96, 1693.78],
  ["TopMetal2", 1.0, 1733.78], ["TopMetal2", 4391.96, 1733.78],
  ["TopMetal2", 1.0, 1773.78], ["TopMetal2", 4391.96, 1773.78],
  ["TopMetal2", 1.0, 1813.78], ["TopMetal2", 4391.96, 1813.78],
  ["TopMetal2", 1.0, 1853.78], ["TopMetal2", 4391.96, 1853.78],
  ["TopMetal2", 1.0, 1893.78], ["TopMetal2", 4391.96, 1893.78],
  ["TopMetal2", 1.0, 1933.78], ["TopMetal2", 4391.96, 1933.78],
  ["TopMetal2", 1.0, 1973.78], ["TopMetal2", 4391.96, 1973.78],
  ["TopMetal2", 1.0, 2013.78], ["TopMetal2", 4391.96, 2013.78],
  ["TopMetal2", 1.0, 2053.78], ["TopMetal2", 4391.96, 2053.78],
  ["TopMetal2", 1.0, 2093.78], ["TopMetal2", 4391.96, 2093.78],
  ["TopMetal2", 1.0, 2133.78], ["TopMetal2", 4391.96, 2133.78],
  ["TopMetal2", 1.0, 2173.78], ["TopMetal2", 4391.96, 2173.78],
]

# The kit's extra rules run on one core and took over an hour at this die's size. They are left
# out here as at a release of a design over 10,000 cells; the slice's own run keeps them.
[decks]
extra_rules = false
