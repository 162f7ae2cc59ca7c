# The lane's port budgets. They follow the implementation (the top's timing
# around each lane and the lane's own tree), so they stand apart from the
# locked limits, and signoff/sqrd_lane.toml includes both.

# SCHEDULER AND FACTOR STORE
# Each budget holds 40 ps for the error of the lane's early clock feed.
# The load controls feed the word clock gates' enables.
[[timing.port]]
name = ["load_valid", "load_ctx*", "load_full", "load_index*"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["load_*", "start_*", "done_*", "ctx_busy*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.54]

# TEST
[[timing.port]]
name = ["scan_*", "cg_test"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PORT IN SCAN SHIFT, DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
