# vashon-a818 build and test

SHELL := /bin/bash
BUILD ?= build
RTL_FILES := $(shell cat rtl/files.f)
PRIMITIVES := $(wildcard sim/primitives/*.v)

.PHONY: all test ci lint pins unit faults scenarios full-runs xcheck coverage pack-check model release clean

all: ci

# what CI runs: scripts/ci.sh runs lint, pins and flow-checks, then unit,
# faults, scenarios and pack-check side by side, and prints one total
ci:
	scripts/ci.sh

test: ci

lint:
	scripts/lint.sh

pins:
	tests/pins/run.sh

unit:
	scripts/run_unit_tests.sh

scenarios:
	tests/run_scenarios.sh

# Long scenarios of tests/cases/long, side by side, each in its own build
# folder; about 35 min for xga_steady, 90 min for xga_disturbed, 15 min
# for bitmap_tall and 11 min for tall_lock
FULL_RUNS := xga_steady xga_disturbed bitmap_tall tall_lock
full-runs:
	for name in $(FULL_RUNS); do \
	  tests/run_scenarios.sh --out $(BUILD)/full/$$name --timeout 14400 long/$$name > $(BUILD)/full-$$name.log 2>&1 & \
	done; \
	failed=0; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for name in $(FULL_RUNS); do tail -n 4 $(BUILD)/full-$$name.log; done; \
	exit $$failed

# RTL line coverage of the top-level scenarios, at least 90%
coverage:
	scripts/coverage.sh

# Four-state start-up run of the top level in Icarus, full length (about 13 min)
xcheck:
	tests/xcheck/run.sh

# Scenario crc_a on the synthesized netlist, zero-delay (about 30 min)
.PHONY: netlist-smoke
netlist-smoke:
	tests/netlist/run.sh --build $(BUILD)

# Each planted fault in tests/faults/table.csv must make its check fail.
faults:
	python3 scripts/plant_faults.py run

# Packing for the device without placement: every cell and port must fit the
# LFE5U-85F in CABGA756 with the committed constraints.
pack-check: $(BUILD)/synth/vashon_top.json
	mkdir -p $(BUILD)/packonly
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/vashon.lpf \
	  --json $(BUILD)/synth/vashon_top.json --pack-only -l $(BUILD)/packonly/pack.log -q
	python3 scripts/check_utilisation.py $(BUILD)/packonly/pack.log

-include flow/flow.mk
-include flow/ooc.mk
-include flow/crossings.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/*

# Every result of a release from committed files, on a clean build folder
release:
	$(MAKE) seeds
	$(MAKE) pack placement
	$(MAKE) crossings floorplan
	$(MAKE) ooc UNIT=link_path OOC_FREQ=141 OOC_PREPACK=flow/link_path_clocks.py \
	  OOC_CLOCKS="link_clk=141 pix_clk=87 reg_clk=67"
	$(MAKE) ooc UNIT=reg_domain OOC_FREQ=67 OOC_PREPACK=flow/reg_domain_clocks.py \
	  OOC_CLOCKS="reg_clk=67 link_clk=141x8 pix_clk=87x4"
	$(MAKE) model
	$(MAKE) xcheck
	$(MAKE) netlist-smoke
	$(MAKE) full-runs
	$(MAKE) coverage
