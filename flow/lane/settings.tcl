# CONSTRAINTS
set function_sdc constraints/sqrd_lane_func.sdc
set test_ports {scan_en cg_test}

# OUTLINE
# Two lanes stand side by side in each half of the east end of the top, with
# their pin edge toward the logic band, and the outline gives about 57%
# utilization after the tree and repair (see the floorplan notes).
set die_width 130.0
set die_height 135.0
set core_margin 0.54
set macro_count 0

# PINS
# Every signal pin is on the south edge, on M5, with the clock in the middle.
set pin_layers {M4 M5}
set center_ports {clk}

# SCAN
# The top's chains 3 x lane to 3 x lane + 2 run through the lane.
set scan_chains 3
set pclk_chain -1
set scan_output_gate cg_test

# PLACEMENT
# The register file's 10 um bins reached 66 to 75% cell density at 0.62 and
# no padding, and detailed routing left thousands of M2 and M3 violations
# there (run 14). A site on each side of every cell leaves pin access room.
set place_density 0.66
set cell_padding 1

# CLOCK TREE
set clock_balance 1

# REPAIR
set repair_utilization 60

# ROUTING LAYERS
# The lane uses every signal layer. Its M7 straps are its supply pins, which
# the top joins from M8.
set signal_layers M2-M7
set clock_layers M4-M7
