include = ["signoff/sqrd.limits.toml", "signoff/sqrd_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sqrd/1_synth.v"
odb = "build/sqrd/6_final.odb"
gds = "build/sqrd/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sqrd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sqrd_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv", "tb/sqrd_sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/sqrd_sram_fault_pkg.sv"]

[[macro]]
name = "sqrd_lane"
lef = "build/sqrd_lane/handoff/sqrd_lane.lef"
gds = "build/sqrd_lane/6_final.gds"
lib = { slow = "build/sqrd_lane/handoff/sqrd_lane_slow.lib", typical = "build/sqrd_lane/handoff/sqrd_lane_typical.lib", fast = "build/sqrd_lane/handoff/sqrd_lane_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
# Estimated macro power at the busiest instance's access rate, less its Liberty power
macro_mw.fakeram7_256x256 = 1.49    # macro 4 at 0.433: 0.3 + 5.7 x 0.433 = 2.77 mW, Liberty 1.27 mW
macro_mw.fakeram7_64x256 = 0.18     # history at 0.191: 0.3 + 2.7 x 0.191 = 0.82 mW, Liberty 0.63 mW
