ROOT  := ../../..
BUILD := $(ROOT)/build/store/unit
TESTS := traffic order reset bist
SEEDS := 1 2 3

SOURCES := \
	$(ROOT)/tb/sqrd_sram_fault_pkg.sv \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/tb/models/fakeram7_256x256.sv \
	$(ROOT)/tb/models/fakeram7_64x256.sv \
	$(ROOT)/rtl/sqrd_clock_gate.sv \
	$(ROOT)/rtl/sqrd_sync.sv \
	$(ROOT)/rtl/sqrd_reset_sync.sv \
	$(ROOT)/rtl/sqrd_sram_256x256.sv \
	$(ROOT)/rtl/sqrd_sram_64x256.sv \
	$(ROOT)/rtl/sqrd_factor_store.sv \
	$(ROOT)/rtl/sqrd_read_port.sv \
	store_tb.sv

.PHONY: all run build
all: run

build: $(BUILD)/Vstore_tb

$(BUILD)/Vstore_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module store_tb --Mdir $(BUILD) $(SOURCES)

run: build
	@failed=0; for test in $(TESTS); do for seed in $(SEEDS); do \
		log=$(BUILD)/$$test.$$seed.log; \
		$(BUILD)/Vstore_tb +test=$$test +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
		if grep -q "BENCH PASS" $$log && ! grep -q -E "ERROR|BENCH FAIL|Assertion failed" $$log; then \
			echo "PASS test=$$test seed=$$seed: $$(grep results $$log)"; \
		else \
			echo "FAIL test=$$test seed=$$seed, see $$log"; failed=1; \
		fi; \
	done; done; exit $$failed
