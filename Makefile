SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 5
BUILD ?= build/sqrd
CONSTRAINTS = $(wildcard constraints/*.sdc)

# SYNTHESIS
# The platform's DONT_USE_CELLS is repeated here because a command-line value
# replaces it. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       DESIGN_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/sqrd/base

.PHONY: synth floorplan pdn scan place ci-flow check-floorplan congestion bumps clean-flow

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(wildcard rtl/*.sv) $(wildcard design.json) flow/config.mk constraints/sqrd_func.sdc
	mkdir -p $(BUILD)/logs
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/sqrd/base/synth_stat.txt $(BUILD)/logs/1_synth_stat.txt

# PHYSICAL STAGES
OPENROAD = BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_SETTINGS = flow/settings.tcl flow/setup.tcl

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan_swap.odb
place: $(BUILD)/3_place.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/bumps.csv $(FLOW_SETTINGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_2_pdn.log

$(BUILD)/2_3_scan_swap.odb: $(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/2_3_scan_swap.log

$(BUILD)/3_place.odb: $(BUILD)/2_3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

check-floorplan: $(BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

ci-flow: place check-floorplan

congestion: $(BUILD)/3_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log

# BUMPS
bumps: flow/bumps.csv

flow/bumps.csv: scripts/bumps.py flow/settings.tcl
	python3 scripts/bumps.py flow/settings.tcl > $@

clean-flow:
	rm -rf $(BUILD)
