include = "signoff/sqrd.limits.toml"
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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
