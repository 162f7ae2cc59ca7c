include = ["signoff/sqrd_lane.limits.toml", "signoff/sqrd_lane.ports.toml"]
design = "designs/sqrd_lane.json"

[files]
synth = "build/sqrd_lane/1_synth.v"
odb = "build/sqrd_lane/6_final.odb"
gds = "build/sqrd_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sqrd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_lane_shift.sdc"]

# MACROS
# The lane holds no memory. The top's bench, which tests the lane where it
# stands, needs the models of the top's macros.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv", "tb/sqrd_sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/sqrd_sram_fault_pkg.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, cg_test = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the lane's chains and the scan_out gate on cg_test are inserted after placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
