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

.PHONY: synth floorplan pdn scan place cts grt route final gds ci-flow check-floorplan congestion bumps signoff clean-flow

synth: $(BUILD)/1_synth.v

# The lanes stay black boxes, which Yosys writes with the lane's default
# parameter on each instance. OpenROAD's reader takes no parameters on a
# cell, so the value, which equals the lane's own, is dropped.
$(BUILD)/1_synth.v: $(wildcard rtl/*.sv) $(wildcard design.json) flow/config.mk constraints/sqrd_func.sdc
	mkdir -p $(BUILD)/logs
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	perl -0pe 's/\bsqrd_lane\s*#\(\s*\.CONTEXTS\([^()]*\)\s*\)/sqrd_lane/g' $(ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(BUILD)/orfs/reports/asap7/sqrd/base/synth_stat.txt $(BUILD)/logs/1_synth_stat.txt

# LANE
# One lane is hardened and placed four times at the top.
LANE_BUILD ?= build/sqrd_lane
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
            DESIGN_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(LANE_BUILD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
LANE_ORFS_RESULTS = $(LANE_BUILD)/orfs/results/asap7/sqrd_lane/base

.PHONY: lane-synth
lane-synth: $(LANE_BUILD)/1_synth.v

$(LANE_BUILD)/1_synth.v: $(wildcard rtl/sqrd_lane*.sv) rtl/sqrd_clock_gate.sv designs/sqrd_lane.json flow/lane/config.mk constraints/sqrd_lane_func.sdc constraints/sqrd_lane_common.sdc
	mkdir -p $(LANE_BUILD)/logs
	$(LANE_ORFS) $(CURDIR)/$(LANE_ORFS_RESULTS)/1_2_yosys.v
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(LANE_BUILD)/orfs/reports/asap7/sqrd_lane/base/synth_stat.txt $(LANE_BUILD)/logs/1_synth_stat.txt

# PHYSICAL STAGES
LANE_VIEWS ?= $(LANE_BUILD)/handoff
OPENROAD = LANE_VIEWS=$(LANE_VIEWS) BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_SETTINGS = flow/settings.tcl flow/setup.tcl

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan_swap.odb
place: $(BUILD)/3_place.odb

# The top reads the lane's views from here on: the routed ones, or with
# LANE_VIEWS=$(LANE_BUILD)/views_placed those of the placed lane, which CI uses.
# A new lane view rebuilds the top from its floorplan.
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(LANE_VIEWS)/sqrd_lane.lef \
  $(foreach corner,slow typical fast,$(LANE_VIEWS)/sqrd_lane_$(corner).lib $(LANE_VIEWS)/sqrd_lane_$(corner)_early.lib)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/bumps.csv $(FLOW_SETTINGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_2_pdn.log

$(BUILD)/2_3_scan_swap.odb: $(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/2_3_scan_swap.log

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/2_3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_1_place.log

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan_stitch.odb flow/place_repair.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	$(OPENROAD) flow/place_repair.tcl 2>&1 | tee $(BUILD)/logs/3_3_place_repair.log

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/early_clocks.tcl flow/balance_clocks.tcl flow/clock_layers.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/global_route.tcl flow/clock_layers.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log

# Detailed route runs on jemalloc. With the C library's allocator, freed
# worker memory stayed resident, and a round reached 41 GB at 30% (run 12).
JEMALLOC = /lib/x86_64-linux-gnu/libjemalloc.so.2
# The top's first detailed route only gives the routed ECO its extraction,
# since that ECO routes the repaired placement again in full, so it stops
# after TOP_FIRST_ROUTE_ROUNDS rounds.
TOP_FIRST_ROUTE_ROUNDS = 3
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/detail_route.tcl $(FLOW_SETTINGS)
	test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (apt package libjemalloc2)"; exit 1; }
	ROUTE_ROUNDS=$(TOP_FIRST_ROUTE_ROUNDS) LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0 \
	  $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log

$(BUILD)/6_final.odb: $(BUILD)/5_4_eco.odb flow/finish.tcl flow/relink.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) $(LANE_VIEWS)/sqrd_lane.lef
	FINISH_INPUT=5_4_eco.odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_final.log
	$(OPENROAD) flow/relink.tcl 2>&1 | tee $(BUILD)/logs/6_relink.log

# GDS
# The stream's technology file lists the LEFs relative to the DEF's folder,
# so it is written next to the DEF. The fakeram masters have no layout.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The top's stream takes in the routed lane's layout, so that its GDS is
# whole apart from the fakeram masters.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) $(abspath $(LANE_VIEWS)/sqrd_lane.lef) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sqrd -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(LANE_BUILD)/6_final.gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

# ECO
# The last repairs on the routed database, with its own extraction or,
# when ECO_SPEF names a parasitics folder (SS.spef and FF.spef, such as a
# sign-off run's), with sign-off's. By default (eco_route 0) it swaps
# threshold voltages only, found in one session and applied to the routed
# database in another, which fails if any wire changed (run record of the
# lane ECO).
.PHONY: eco lane-eco
eco: $(BUILD)/5_4_eco.odb
lane-eco: $(LANE_BUILD)/5_5_eco.odb

# The top's routed ECO repairs the first route's placement: slew split,
# clock leaf split and port registers, design, setup and hold repair, in
# two sessions. The repairs run without jemalloc, since repairs in a
# jemalloc session left wires on freed memory on the top, and the detailed
# route of the whole repaired placement runs with it, since the C
# library's allocator held 26 GB at a tenth of the first round (run record
# of the top's routed ECO).
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb flow/eco.tcl flow/early_clocks.tcl flow/clock_layers.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco.odb ECO_ROUTE=1 ECO_REPAIRS="split clock design setup hold" ECO_SESSION=repair \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco_repair.log
	test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (apt package libjemalloc2)"; exit 1; }
	ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco.odb ECO_ROUTE=1 ECO_SESSION=route LD_PRELOAD=$(JEMALLOC) \
	  MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0 \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco_route.log

# The top's last pass swaps threshold voltages on the routed ECO's result.
$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb flow/eco.tcl flow/eco_apply.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)
	ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco.odb LD_PRELOAD=$(JEMALLOC) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_4_eco.log

$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_2_route.odb flow/eco.tcl flow/eco_apply.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	LD_PRELOAD=$(JEMALLOC) $(LANE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LANE_BUILD)/logs/5_3_eco.log

# The lane's second ECO pass is the routed form on the first's database:
# the register file's resistive read selects split (lane run 49: 11
# buffers on 6 nets), clock leaves over the lane's split limit split,
# design, setup (cloning no gate) and hold repair, and only the changed
# nets routed again (lane run 38: 58 hold buffers, 186 nets routed again
# to no violation).
# The flow's extraction rewrites the wires that it reads, so the routed
# pass reads SPEF extracted in a session of its own (flow/extract.tcl;
# lane run 60: extracted in the pass's own session, the route of 231
# changed nets read 713,986 violations at 30% of its first round).
$(LANE_BUILD)/%_extraction/SS.spef: $(LANE_BUILD)/%_eco.odb flow/extract.tcl $(LANE_SETTINGS)
	EXTRACT_INPUT=$*_eco.odb EXTRACT_OUTPUT=$(LANE_BUILD)/$*_extraction $(LANE_OPENROAD) flow/extract.tcl 2>&1 | tee $(LANE_BUILD)/logs/$*_extraction.log

$(LANE_BUILD)/5_4_eco.odb: $(LANE_BUILD)/5_3_eco.odb $(LANE_BUILD)/5_3_extraction/SS.spef flow/eco.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco.odb ECO_ROUTE=1 ECO_REPAIRS="split leaves design setup hold" ECO_SPEF=$(LANE_BUILD)/5_3_extraction \
	  LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0 \
	  $(LANE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LANE_BUILD)/logs/5_4_eco.log

# The lane's last pass swaps threshold voltages on the routed pass's
# result, on its separately extracted SPEF: setup, then the last hold and
# slew misses (lane run 62: hold -1.5 ps and one split buffer's input at
# 337.9 ps after the routed pass), with no wire changed.
$(LANE_BUILD)/5_5_eco.odb: $(LANE_BUILD)/5_4_eco.odb $(LANE_BUILD)/5_4_extraction/SS.spef flow/eco.tcl flow/eco_apply.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	ECO_INPUT=5_4_eco.odb ECO_OUTPUT=5_5_eco.odb ECO_SPEF=$(LANE_BUILD)/5_4_extraction LD_PRELOAD=$(JEMALLOC) \
	  $(LANE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LANE_BUILD)/logs/5_5_eco.log

# HAND-OFF VIEWS
# Every view comes from the final databases, in sessions of one corner and
# one mode each. The top's Liberty views cover the modes that integration
# times, and the lane's own views come from its views rule below.
HANDOFF = $(BUILD)/handoff
LANE_HANDOFF = $(LANE_BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_SOURCES = flow/handoff.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)

.PHONY: handoff check-views
handoff: $(HANDOFF)/sqrd.gds $(HANDOFF)/sqrd.lef $(HANDOFF)/sqrd.v \
  $(foreach mode,func shift mbist,$(HANDOFF)/sqrd_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sqrd_$(corner).spef $(HANDOFF)/sqrd_func_$(corner).lib $(HANDOFF)/sqrd_shift_$(corner).lib) \
  $(LANE_HANDOFF)/sqrd_lane.lef $(LANE_HANDOFF)/sqrd_lane.v \
  $(foreach mode,func shift,$(LANE_HANDOFF)/sqrd_lane_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/sqrd_lane_$(corner).spef $(LANE_HANDOFF)/sqrd_lane_$(corner).lib \
    $(LANE_HANDOFF)/sqrd_lane_$(corner)_early.lib)

$(HANDOFF)/sqrd.gds: $(BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sqrd.lef: $(BUILD)/6_final.odb $(LANE_VIEWS)/sqrd_lane_slow.lib $(LANE_VIEWS)/sqrd_lane_slow_early.lib $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	HANDOFF_CORNER=slow HANDOFF_VIEWS="lef verilog" $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_layout.log

$(HANDOFF)/sqrd.v: $(HANDOFF)/sqrd.lef
	test -f $@

$(HANDOFF)/sqrd_%.spef: $(BUILD)/6_final.odb $(LANE_VIEWS)/sqrd_lane_%.lib $(LANE_VIEWS)/sqrd_lane_%_early.lib $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	HANDOFF_CORNER=$* HANDOFF_VIEWS=spef $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*_spef.log

$(HANDOFF)/sqrd_func_%.lib: $(HANDOFF)/sqrd_%.spef $(LANE_VIEWS)/sqrd_lane_%.lib $(LANE_VIEWS)/sqrd_lane_%_early.lib $(HANDOFF_SOURCES)
	HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_VIEWS=lib HANDOFF_SPEF=$< \
	  $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*_func.log

$(HANDOFF)/sqrd_shift_%.lib: $(HANDOFF)/sqrd_%.spef $(LANE_VIEWS)/sqrd_lane_%.lib $(LANE_VIEWS)/sqrd_lane_%_early.lib $(HANDOFF_SOURCES)
	HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_VIEWS=lib HANDOFF_SPEF=$< \
	  $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*_shift.log

# The port budgets of a mode's SDC are taken at the slow corner.
$(HANDOFF)/sqrd_%.sdc: $(HANDOFF)/sqrd_slow.spef $(LANE_VIEWS)/sqrd_lane_slow.lib $(LANE_VIEWS)/sqrd_lane_slow_early.lib $(HANDOFF_SOURCES)
	HANDOFF_CORNER=slow HANDOFF_MODE=$* HANDOFF_VIEWS=sdc HANDOFF_SPEF=$< \
	  $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_sdc_$*.log

$(LANE_HANDOFF)/sqrd_lane_%.spef: $(LANE_HANDOFF)/sqrd_lane_%.lib
	test -f $@

$(LANE_HANDOFF)/sqrd_lane.v: $(LANE_HANDOFF)/sqrd_lane_slow.lib
	test -f $@

# The lane's SPEF is written before its Liberty view in one session, so the
# SDC follows the view, which is the newer of the two.
$(LANE_HANDOFF)/sqrd_lane_%.sdc: $(LANE_HANDOFF)/sqrd_lane_slow.lib $(HANDOFF_SOURCES) flow/lane/settings.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=$* HANDOFF_VIEWS=sdc HANDOFF_SPEF=$(LANE_HANDOFF)/sqrd_lane_slow.spef \
	  $(LANE_OPENROAD) flow/handoff.tcl 2>&1 | tee $(LANE_BUILD)/logs/handoff_sdc_$*.log

# Every view read back in OpenROAD and OpenSTA, and the top's Liberty views
# timed at the ports against both levels timed flat.
check-views: handoff scripts/check_views.py scripts/check_views.tcl
	python3 scripts/check_views.py --top $(HANDOFF) --lane $(LANE_HANDOFF) --out $(BUILD)/check_views --jobs 2

# BENCH AT EACH LANE COUNT
# Sign-off runs the bench with the design's default of four lanes. This
# target builds it with sign-off's Verilator options once for each accepted
# LANES, and plays the lanes run on every build.
# A run passes when its last line before Verilator's own report is BENCH
# PASS. Every run goes ahead when another fails, and the target fails if any
# did.
BENCH_LANES = 4 5 6
BENCH_LANES_BUILD = build/bench_lanes
BENCH_PERIOD_NS = 1.01725
BENCH_SOURCES = tb/sqrd_sram_fault_pkg.sv rtl/sqrd_lane_pkg.sv rtl/sqrd_lane_program_pkg.sv \
  $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.sv) tb/sqrd_tb.sv

.PHONY: bench-lanes
bench-lanes: $(foreach lanes,$(BENCH_LANES),$(BENCH_LANES_BUILD)/lanes$(lanes)/sqrd_tb)
	@failed=0; \
	for lanes in $(BENCH_LANES); do \
	  log=$(BENCH_LANES_BUILD)/lanes$$lanes/lanes.log; \
	  timeout 900 $(BENCH_LANES_BUILD)/lanes$$lanes/sqrd_tb +verilator+seed+1 +test=lanes +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "^BENCH FAIL|%Error|Assertion failed" $$log; then \
	    echo "PASS  LANES=$$lanes: $$(grep '^sqrd_tb: .* checks' $$log)"; \
	  else \
	    echo "FAIL  LANES=$$lanes (exit $$status, see $$log)"; grep -m 5 -E "^BENCH FAIL|%Error|Assertion failed" $$log; failed=1; \
	  fi; \
	done; exit $$failed

$(BENCH_LANES_BUILD)/lanes%/sqrd_tb: $(BENCH_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module sqrd_tb +define+BENCH_LANES -GLANES=$* \
	  --Mdir $(@D) -o sqrd_tb $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# FLAT TIMING
# Both levels' sign-off netlists and SPEF timed as one design, a session a
# corner, under each mode's own constraints.
.PHONY: flat-timing
flat-timing:
	BUILD=$(BUILD) python3 scripts/flat_timing.py

# LAYOUT PICTURE
# The floorplan as it stands in the final database: SRAM macros, lanes, cells,
# and the M8 and M9 supply straps, small enough to commit.
.PHONY: picture
picture: runs/layout.png

runs/layout.png: $(BUILD)/6_final.odb scripts/floorplan_boxes.tcl scripts/floorplan_picture.py
	mkdir -p $(BUILD)/picture
	DB=$< BOXES=$(BUILD)/picture/boxes.txt CELLS=1 STRAPS="M8 M9" $(OPENROAD) scripts/floorplan_boxes.tcl > $(BUILD)/picture/boxes.log 2>&1
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD)/picture/boxes.txt $(BUILD)/picture/layout.png 480
	cp $(BUILD)/picture/layout.png $@

check-floorplan: $(BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

.PHONY: lane-check-floorplan
lane-check-floorplan: $(LANE_BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(LANE_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LANE_BUILD)/logs/check_floorplan.log

ci-flow: place check-floorplan

congestion: $(BUILD)/3_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log

# BUMPS
bumps: flow/bumps.csv signoff/sqrd_sources.toml

flow/bumps.csv: scripts/bumps.py flow/settings.tcl
	python3 scripts/bumps.py flow/settings.tcl > $@

# Sign-off feeds each rail at points on its M9 straps under each of its bumps.
signoff/sqrd_sources.toml: scripts/bumps.py flow/settings.tcl
	{ echo "# generated by scripts/bumps.py --sources from the die outline in flow/settings.tcl"; \
	  echo "[power]"; python3 scripts/bumps.py flow/settings.tcl --sources; } > $@

# LANE STAGES
LANE_OPENROAD = FLOW_DESIGN=sqrd_lane BUILD=$(LANE_BUILD) openroad -no_init -no_splash -exit -threads $(THREADS)
LANE_SETTINGS = $(FLOW_SETTINGS) flow/lane/settings.tcl
LANE_CONSTRAINTS = constraints/sqrd_lane_func.sdc constraints/sqrd_lane_common.sdc

.PHONY: lane lane-floorplan lane-place lane-cts lane-route lane-gds lane-views
lane-floorplan: $(LANE_BUILD)/2_2_pdn.odb
lane-place: $(LANE_BUILD)/3_place.odb
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_2_route.odb
lane-gds: $(LANE_BUILD)/6_final.gds
lane-views: $(foreach corner,slow typical fast,$(LANE_BUILD)/handoff/sqrd_lane_$(corner).lib $(LANE_BUILD)/handoff/sqrd_lane_$(corner)_early.lib)
.PHONY: lane-views-grt
lane-views-grt: $(foreach corner,slow typical fast,$(LANE_BUILD)/views_grt/sqrd_lane_$(corner).lib $(LANE_BUILD)/views_grt/sqrd_lane_$(corner)_early.lib)
lane: lane-gds lane-views

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/1_synth.v flow/lane/floorplan.tcl flow/lane/pins.tcl $(LANE_SETTINGS)
	$(LANE_OPENROAD) flow/lane/floorplan.tcl 2>&1 | tee $(LANE_BUILD)/logs/2_1_floorplan.log

$(LANE_BUILD)/2_2_pdn.odb: $(LANE_BUILD)/2_1_floorplan.odb flow/lane/pdn.tcl $(LANE_SETTINGS)
	$(LANE_OPENROAD) flow/lane/pdn.tcl 2>&1 | tee $(LANE_BUILD)/logs/2_2_pdn.log

$(LANE_BUILD)/2_3_scan_swap.odb: $(LANE_BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(LANE_SETTINGS)
	$(LANE_OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LANE_BUILD)/logs/2_3_scan_swap.log

$(LANE_BUILD)/3_2_scan_stitch.odb: $(LANE_BUILD)/2_3_scan_swap.odb flow/place.tcl flow/lane/pins.tcl flow/lane/regfile_array.tcl flow/scan_stitch.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	$(LANE_OPENROAD) flow/place.tcl 2>&1 | tee $(LANE_BUILD)/logs/3_1_place.log

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_2_scan_stitch.odb flow/place_repair.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	$(LANE_OPENROAD) flow/place_repair.tcl 2>&1 | tee $(LANE_BUILD)/logs/3_3_place_repair.log

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/3_place.odb flow/cts.tcl flow/early_clocks.tcl flow/balance_clocks.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	$(LANE_OPENROAD) flow/cts.tcl 2>&1 | tee $(LANE_BUILD)/logs/4_cts.log

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/4_cts.odb flow/global_route.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	$(LANE_OPENROAD) flow/global_route.tcl 2>&1 | tee $(LANE_BUILD)/logs/5_1_grt.log

$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/5_1_grt.odb flow/detail_route.tcl $(LANE_SETTINGS)
	test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (apt package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0 \
	  $(LANE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LANE_BUILD)/logs/5_2_route.log

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_5_eco.odb flow/finish.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	FINISH_INPUT=5_5_eco.odb $(LANE_OPENROAD) flow/finish.tcl 2>&1 | tee $(LANE_BUILD)/logs/6_final.log

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(LANE_BUILD)
	klayout -zz -rd design_name=sqrd_lane -rd in_def=$(LANE_BUILD)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_BUILD)/logs/6_gds.log

$(LANE_BUILD)/views_placed/sqrd_lane_%.lib: $(LANE_BUILD)/3_place.odb flow/handoff.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	HANDOFF_CORNER=$* HANDOFF_DB=$< HANDOFF_PLACED=1 HANDOFF_OUT=$(LANE_BUILD)/views_placed \
	  $(LANE_OPENROAD) flow/handoff.tcl 2>&1 | tee $(LANE_BUILD)/logs/views_placed_$*.log

# The global-routed lane's views carry its tree, so the top can be laid
# out on them while the lane is routed (LANE_VIEWS=$(LANE_BUILD)/views_grt).
# Their LEF obstructs every layer that the routed lane's does.
$(LANE_BUILD)/views_grt/sqrd_lane_%.lib: $(LANE_BUILD)/5_1_grt.odb flow/handoff.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	HANDOFF_CORNER=$* HANDOFF_DB=$< HANDOFF_PLACED=1 HANDOFF_OUT=$(LANE_BUILD)/views_grt \
	  $(LANE_OPENROAD) flow/handoff.tcl 2>&1 | tee $(LANE_BUILD)/logs/views_grt_$*.log

# The slow corner's session writes the abstract LEF too.
$(LANE_BUILD)/views_grt/sqrd_lane.lef: $(LANE_BUILD)/views_grt/sqrd_lane_slow.lib
	test -f $@
$(LANE_BUILD)/views_grt/sqrd_lane_%_early.lib: $(LANE_BUILD)/views_grt/sqrd_lane_%.lib
	test -f $@
$(LANE_BUILD)/handoff/sqrd_lane.lef: $(LANE_BUILD)/handoff/sqrd_lane_slow.lib
	test -f $@
$(LANE_BUILD)/views_placed/sqrd_lane.lef: $(LANE_BUILD)/views_placed/sqrd_lane_slow.lib
	test -f $@

# Each corner's session writes the early view beside its own.
$(LANE_BUILD)/handoff/sqrd_lane_%_early.lib: $(LANE_BUILD)/handoff/sqrd_lane_%.lib
	test -f $@
$(LANE_BUILD)/views_placed/sqrd_lane_%_early.lib: $(LANE_BUILD)/views_placed/sqrd_lane_%.lib
	test -f $@

$(LANE_BUILD)/handoff/sqrd_lane_%.lib: $(LANE_BUILD)/6_final.odb flow/handoff.tcl $(LANE_SETTINGS) $(LANE_CONSTRAINTS)
	mkdir -p $(LANE_BUILD)/handoff
	HANDOFF_CORNER=$* $(LANE_OPENROAD) flow/handoff.tcl 2>&1 | tee $(LANE_BUILD)/logs/handoff_$*.log

# PROJECT CHECKS
# Every check runs even when an earlier one fails, and the target fails if
# any did.
POWER = $(BUILD)/power
CHECKS = \
  "scan flush|python3 scripts/scan_flush.py $(BUILD)/6_final.v --block $(LANE_BUILD)/6_final.v --report $(BUILD)/scan_chains.txt --build $(BUILD)/checks/scan" \
  "four-state|python3 scripts/fourstate.py --netlist $(BUILD)/6_final.v --block $(LANE_BUILD)/6_final.v --build $(BUILD)/checks/fourstate" \
  "SLVT share|python3 scripts/check_vt.py $(BUILD)/6_final.odb --build $(BUILD)/checks/vt" \
  "floorplan|CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl" \
  "outline|OUTLINE_DB=$(BUILD)/6_final.odb OUTLINE_LANE_DB=$(LANE_BUILD)/6_final.odb $(OPENROAD) scripts/outline.tcl" \
  "clock report|LANE_CLOCKS=$(LANE_BUILD)/checks/lane_clock_report.log LANE_VIEWS=$(LANE_BUILD)/handoff $(OPENROAD) scripts/clock_report.tcl" \
  "workload activity|python3 scripts/mbist_power.py activity --test workload --out $(POWER)/workload --bench-build $(POWER)/bench" \
  "MBIST netlist activity|python3 scripts/netlist_bench.py $(BUILD)/6_final.v --block $(LANE_BUILD)/6_final.v --build $(BUILD)/checks/netlist_activity --saif $(POWER)/mbist/activity.saif --jobs 3" \
  "MBIST activity|python3 scripts/mbist_power.py activity --saif $(POWER)/mbist/activity.saif --scope mbist_netlist_tb/dut --out $(POWER)/mbist" \
  "IR map|IR_LANE_ODB=$(LANE_BUILD)/6_final.odb $(OPENROAD) scripts/ir_map.tcl" \
  "MBIST power table|IR_ACTIVITY=$(POWER)/mbist IR_POWER_ONLY=1 IR_LANE_ODB=$(LANE_BUILD)/6_final.odb $(OPENROAD) scripts/ir_map.tcl" \
  "MBIST group power|python3 scripts/mbist_power.py check --one-run --workload $(POWER)/workload --mbist $(POWER)/mbist" \
  "MBIST on the netlists|python3 scripts/netlist_bench.py $(BUILD)/6_final.v --block $(LANE_BUILD)/6_final.v --build $(BUILD)/checks/netlist_bench --jobs 3" \
  "flat timing|python3 scripts/flat_timing.py"

.PHONY: checks
checks: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/checks; failed=0; \
	for entry in $(CHECKS); do \
	  name=$${entry%%|*}; command=$${entry#*|}; \
	  log=$(BUILD)/checks/$$(echo $$name | tr ' ' _).log; \
	  if BUILD=$(BUILD) bash -c "$$command" > $$log 2>&1; then echo "PASS  $$name"; \
	  else echo "FAIL  $$name (see $$log)"; failed=1; fi; \
	done; exit $$failed

# The lane's own checks, on its final database.
LANE_CHECKS = \
  "lane scan flush|python3 scripts/scan_flush.py $(LANE_BUILD)/6_final.v --top sqrd_lane --report $(LANE_BUILD)/scan_chains.txt --build $(LANE_BUILD)/checks/scan" \
  "lane floorplan|CHECK_DB=$(LANE_BUILD)/6_final.odb FLOW_DESIGN=sqrd_lane BUILD=$(LANE_BUILD) $(OPENROAD) scripts/check_floorplan.tcl" \
  "lane SLVT share|python3 scripts/check_vt.py $(LANE_BUILD)/6_final.odb --build $(LANE_BUILD)/checks/vt" \
  "lane clock report|CLOCK_ODB=$(LANE_BUILD)/6_final.odb FLOW_DESIGN=sqrd_lane BUILD=$(LANE_BUILD) $(OPENROAD) scripts/clock_report.tcl"

.PHONY: lane-checks
lane-checks: $(LANE_BUILD)/6_final.gds
	@mkdir -p $(LANE_BUILD)/checks; failed=0; \
	for entry in $(LANE_CHECKS); do \
	  name=$${entry%%|*}; command=$${entry#*|}; \
	  log=$(LANE_BUILD)/checks/$$(echo $$name | tr ' ' _).log; \
	  if bash -c "$$command" > $$log 2>&1; then echo "PASS  $$name"; \
	  else echo "FAIL  $$name (see $$log)"; failed=1; fi; \
	done; exit $$failed

# SIGN-OFF
# The lane is signed off first, since the top's levels check reads its run.
signoff: $(LANE_BUILD)/6_final.gds $(BUILD)/6_final.gds
	status=0; \
	signoff run signoff/sqrd_lane.toml -j $(THREADS) --out build/signoff/sqrd_lane || status=1; \
	$(MAKE) --no-print-directory lane-checks || status=1; \
	signoff run signoff/sqrd.toml -j $(THREADS) --out build/signoff/sqrd || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

clean-flow:
	rm -rf $(BUILD)
