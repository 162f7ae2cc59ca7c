export DESIGN_NAME = sqrd
export PLATFORM = asap7

# SOURCES
ifneq ($(wildcard $(DESIGN_ROOT)/design.json),)
export VERILOG_FILES ?= $(addprefix $(DESIGN_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_ROOT)/design.json"))["files"]))'))
else
export VERILOG_FILES ?= $(DESIGN_ROOT)/rtl/sqrd_lane_pkg.sv $(filter-out %/sqrd_lane_pkg.sv,$(wildcard $(DESIGN_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(DESIGN_ROOT)/constraints/sqrd_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# HARDENED LANE
# The four lanes are one hardened block (flow/lane), so the top keeps them as
# instances of sqrd_lane.
export SYNTH_BLACKBOXES = sqrd_lane

# SYNTHESIS
# The slow corner sets the mapping. The stock adder map and ABC's own pass
# inside synth left multi-bit adders too slow for 983 MHz, so both are off
# and the flow's final ABC run maps for delay over three threshold flavors.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Any value here replaces the flow's Kogge-Stone carry map, which added
# area to the lane and no slack that placement needed
# (runs/r08_synthesis_settings.rst). The flag only repeats SYNTH_ARGS.
export SYNTH_OPERATIONS_ARGS = -noabc

# Every module is kept, because the sign-off's clock-crossing lists, the
# MBIST constraints, the power scripts and the four-state test name cells by
# their instance path (u_apb_regs, u_sram, u_factor_store, u_read_port).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The lane register files and program tables are written as arrays and are
# meant to become flip-flops and logic, the largest 30,720 bits.
export SYNTH_MEMORY_MAX_BITS = 32768
