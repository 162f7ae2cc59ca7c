export DESIGN_NAME = sqrd_lane
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(addprefix $(DESIGN_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_ROOT)/designs/sqrd_lane.json"))["files"]))'))
export SDC_FILE = $(DESIGN_ROOT)/constraints/sqrd_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# As for the top (flow/config.mk): the slow corner sets the mapping, and the
# stock adder map and ABC's pass inside synth are off.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Any value here replaces the Kogge-Stone carry map that the flow adds, so
# carry chains take Yosys's own Brent-Kung map. The flag only repeats
# SYNTH_ARGS. Kogge-Stone cost 9,800 cells and no slack that placement
# needed (runs/r08_synthesis_settings.rst).
export SYNTH_OPERATIONS_ARGS = -noabc

# ABC maps every module kept apart for that module's own shortest path,
# since the flow gives it no delay target. The CORDIC's stages are merged
# into the CORDIC, so that they are mapped against its longest path, and the
# register file, sequencer and program table stay apart. A fully flat lane
# left 146 ps on the paths from the start ports into the program table.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 10000
export SYNTH_MEMORY_MAX_BITS = 32768
