ROOT    := ../../..
BUILD   := $(ROOT)/build/lane/unit
VECTORS := $(BUILD)/vectors
SEEDS   := 1 2 3

RTL := \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/sqrd_lane_pkg.sv \
	$(ROOT)/rtl/sqrd_lane_program_pkg.sv \
	$(ROOT)/rtl/sqrd_clock_gate.sv \
	$(ROOT)/rtl/sqrd_lane_direction.sv \
	$(ROOT)/rtl/sqrd_lane_pre.sv \
	$(ROOT)/rtl/sqrd_lane_expand.sv \
	$(ROOT)/rtl/sqrd_lane_rotate.sv \
	$(ROOT)/rtl/sqrd_lane_gain.sv \
	$(ROOT)/rtl/sqrd_lane_cordic.sv \
	$(ROOT)/rtl/sqrd_lane_regfile.sv \
	$(ROOT)/rtl/sqrd_lane_program.sv \
	$(ROOT)/rtl/sqrd_lane_sequencer.sv \
	$(ROOT)/rtl/sqrd_lane.sv

VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all run lint build program
all: lint run

lint:
	verilator --lint-only -Wall --top-module sqrd_lane lint.vlt $(RTL)

program:
	python3 $(ROOT)/scripts/gen_lane_program.py --rom $(ROOT)/rtl/sqrd_lane_program.sv

build: $(BUILD)/gain/Vgain_tb $(BUILD)/cordic/Vcordic_tb $(BUILD)/lane/Vlane_tb

$(BUILD)/gain/Vgain_tb: $(RTL) gain_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module gain_tb --Mdir $(BUILD)/gain $(RTL) gain_tb.sv > $(BUILD)/gain.build.log 2>&1

$(BUILD)/cordic/Vcordic_tb: $(RTL) cordic_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module cordic_tb --Mdir $(BUILD)/cordic $(RTL) cordic_tb.sv > $(BUILD)/cordic.build.log 2>&1

$(BUILD)/lane/Vlane_tb: $(RTL) lane_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module lane_tb --Mdir $(BUILD)/lane $(RTL) lane_tb.sv > $(BUILD)/lane.build.log 2>&1

run: build
	@set -e; fail=0; for seed in $(SEEDS); do \
		python3 lane_vectors.py --out $(VECTORS)/$$seed --seed $$seed; \
		for run in "gain gain" "cordic operations" "lane alone" "lane interleaved" "lane interleaved +backpressure"; do \
			set -- $$run; bench=$$1; file=$$2; shift 2; \
			log=$(BUILD)/$$bench.$$file.$$seed$$(echo $$* | tr -d ' +').log; \
			$(BUILD)/$$bench/V$${bench}_tb +vectors=$(VECTORS)/$$seed/$$file.txt +seed=$$seed $$* > $$log 2>&1 || true; \
			echo "seed $$seed $$bench $$file $$*: $$(grep -E '^(operations|tones)' $$log)"; \
			tail -n 20 $$log | grep -q "BENCH PASS" || { fail=1; grep -E "ERROR|Error" $$log | head -5; }; \
		done; \
		log=$(BUILD)/gain.gain_corrupt.$$seed.log; \
		$(BUILD)/gain/Vgain_tb +vectors=$(VECTORS)/$$seed/gain_corrupt.txt > $$log 2>&1 || true; \
		echo "seed $$seed gain gain_corrupt, must fail: $$(grep -E '^operations' $$log)"; \
		tail -n 20 $$log | grep -q "BENCH FAIL" && grep -q "errors 1$$" $$log || fail=1; \
	done; exit $$fail

# CELL COUNT
# Yosys with abc against the slow RVT libraries, enough for a count; the
# flow's own synthesis gives the numbers that count.
LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARIES   := SIMPLE AO OA INVBUF
count:
	mkdir -p $(BUILD)/synth
	for name in $(LIBRARIES); do zcat $(LIBRARY_DIR)/asap7sc7p5t_$${name}_RVT_SS_nldm_2*.lib.gz \
		> $(BUILD)/synth/$$name.lib; done
	cp $(LIBRARY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(BUILD)/synth/SEQ.lib
	yosys -q -l $(BUILD)/synth/yosys.log -p "\
		read_liberty -lib $(BUILD)/synth/SEQ.lib; \
		read_slang --top sqrd_lane $(filter-out %ICGx1_ASAP7_75t_R.sv,$(RTL)); \
		hierarchy -top sqrd_lane; chformal -remove; \
		synth -top sqrd_lane -flatten; \
		dfflibmap -liberty $(BUILD)/synth/SEQ.lib; \
		abc $(foreach name,$(LIBRARIES) SEQ,-liberty $(BUILD)/synth/$(name).lib); \
		opt_clean; stat $(foreach name,$(LIBRARIES) SEQ,-liberty $(BUILD)/synth/$(name).lib); \
		write_verilog -noattr $(BUILD)/synth/sqrd_lane.v"
	grep -E "cells|Chip area|DFF|ICG" $(BUILD)/synth/yosys.log | tail -20
