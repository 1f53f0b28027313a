# vashon-a818 build and test

SHELL := /bin/bash
BUILD ?= build
RTL_FILES := $(shell cat rtl/files.f)
PRIMITIVES := $(wildcard sim/primitives/*.v)

.PHONY: all test ci lint pins unit faults scenarios full-runs xcheck coverage pack-check model release clean

all: ci

# what CI runs: scripts/ci.sh runs lint, pins, flow-checks and budget, then unit,
# faults, scenarios and pack-check side by side, and prints one total
ci:
	scripts/ci.sh

test: ci

lint:
	scripts/lint.sh

pins:
	tests/pins/run.sh

# link input figures of the timing budget against the Trellis timing database
.PHONY: budget
budget:
	tests/budget/run.sh

unit:
	scripts/run_unit_tests.sh

scenarios:
	tests/run_scenarios.sh

# Long scenarios of tests/cases/long, side by side, each in its own build
# folder. In the release run of dd32ed2 they took 103 min (xga_disturbed),
# 43 min (xga_steady), 55 min (xga_log_load), 17 min (bitmap_tall) and
# 16 min (tall_lock). xga_log_load8 took 72 min beside other work.
FULL_RUNS := xga_disturbed xga_log_load8 xga_steady xga_log_load bitmap_tall tall_lock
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

# Four-state start-up runs of the top level in Icarus, full length: after a
# reset pulse, and from the configured initial values with reset_n high
.PHONY: xcheck-no-pulse
xcheck:
	tests/xcheck/run.sh

xcheck-no-pulse:
	tests/xcheck/run.sh --no-reset-pulse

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
	nextpnr-ecp5 --85k --package CABGA756 --speed $(SPEED) --lpf constraints/vashon.lpf \
	  --json $(BUILD)/synth/vashon_top.json --pack-only -l $(BUILD)/packonly/pack.log -q
	python3 scripts/check_utilisation.py $(BUILD)/packonly/pack.log

-include flow/flow.mk
-include flow/ooc.mk
-include flow/crossings.mk
-include flow/sizes.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/*

# Release

# Every result of a release, from a clean checkout into an empty build folder.
# The stages run side by side under one job limit and each leaves its log and
# its status in $(RELEASE). A failed stage stops no other one, and the summary
# fails the release at the end if a required stage failed.
RELEASE := $(BUILD)/release
# One core per stage. The full-run and netlist builds and coverage use more,
# which the order of the stages allows for.
RELEASE_JOBS ?= 14
PNR8 := $(BUILD)/s8/pnr
comma := ,

release:
	@changes=$$(git status --porcelain) || { echo "release: not a git checkout"; exit 1; }; \
	  [ -z "$$changes" ] || { echo "$$changes"; echo "release: the checkout has uncommitted changes"; exit 1; }
	@[ -z "$$(ls -A $(BUILD) 2>/dev/null)" ] || { echo "release: $(BUILD) is not empty"; exit 1; }
	mkdir -p $(RELEASE)
	git rev-parse HEAD > $(RELEASE)/commit.txt
	date +%s > $(RELEASE)/start.txt
	-$(MAKE) --no-print-directory -j$(RELEASE_JOBS) release-stages
	python3 scripts/release_summary.py --dir $(RELEASE) --required $(RELEASE_REQUIRED) --reported $(RELEASE_REPORTED)

# Stages in the order in which free job slots are handed out. Every seed at
# both speed grades must finish routing within its time limit and pass.
OOC_UNITS := link_path reg_domain $(SEEDS:%=frame_lock_seed%) line_selector
RELEASE_STAGES := versions $(FULL_RUNS:%=full_%) xcheck xcheck_no_pulse model synth unit_sizes lpf_compare \
  $(SEEDS:%=seed7_%) $(SEEDS:%=seed8_%) seeds7 seeds8 netlist_smoke $(OOC_UNITS:%=ooc_%) \
  crossings tables pictures bitstream coverage
RELEASE_REPORTED :=
RELEASE_REQUIRED := $(filter-out $(RELEASE_REPORTED),$(RELEASE_STAGES))

.PHONY: release-stages
release-stages: $(RELEASE_STAGES:%=$(RELEASE)/%.status)

# A stage's output goes to NAME.log and "exit status, seconds" to NAME.status.
# The recipe itself always succeeds, so that make goes on with the other stages.
# Sub-makes are called through RELEASE_SUBMAKE, not $(MAKE), so that make -n
# prints the stages instead of running them. All but synthesis and the
# netlist smoke test treat the synthesis result as up to date.
RELEASE_SUBMAKE = $(MAKE) --no-print-directory
RELEASE_MAKE = $(RELEASE_SUBMAKE) -o $(SYNTH_JSON)
stage = @mkdir -p $(RELEASE); start=$$(date +%s); \
  ( $(1) ) > $(RELEASE)/$(@F:.status=.log) 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
  echo "$$status $$seconds" > $@; \
  echo "release: $(@F:.status=) $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) after $$seconds s"

$(RELEASE)/versions.status:
	$(call stage,{ yosys -V && nextpnr-ecp5 --version && ecppack --version && verilator --version \
	  && iverilog -V 2>/dev/null | head -n 1 && { if command -v rumur > /dev/null; then rumur --version; else echo "rumur not installed"; fi; }; } 2>&1 \
	  | tee $(RELEASE)/versions.txt; test $${PIPESTATUS[0]} -eq 0)

# Long runs, one Verilator simulation each, started first because
# xga_disturbed takes longest
$(RELEASE)/full_%.status:
	$(call stage,$(RELEASE_MAKE) full-runs FULL_RUNS=$*)

$(RELEASE)/xcheck.status:
	$(call stage,$(RELEASE_MAKE) xcheck)

$(RELEASE)/xcheck_no_pulse.status:
	$(call stage,$(RELEASE_MAKE) xcheck-no-pulse)

$(RELEASE)/model.status:
	$(call stage,$(RELEASE_SUBMAKE) model)

$(RELEASE)/synth.status:
	$(call stage,$(RELEASE_SUBMAKE) synth && cat $(BUILD)/synth/stat.txt)

$(RELEASE)/unit_sizes.status: | $(RELEASE)/synth.status
	$(call stage,test -s $(SYNTH_JSON) && $(RELEASE_MAKE) unit-sizes)

$(RELEASE)/lpf_compare.status:
	$(call stage,$(RELEASE_SUBMAKE) lpf-compare)

# Place and route. Speed grade 8 uses the same synthesis in its own folder.
# A stage needs the synthesis result, so that a failed synthesis is not
# started again by eight place-and-route runs at once.
$(RELEASE)/seed7_%.status: | $(RELEASE)/synth.status
	$(call stage,test -s $(SYNTH_JSON) && $(RELEASE_MAKE) $(PNR)/checked_seed$*)

$(RELEASE)/seed8_%.status: | $(RELEASE)/synth.status
	$(call stage,test -s $(SYNTH_JSON) && $(RELEASE_MAKE) SPEED=8 PNR=$(PNR8) $(PNR8)/checked_seed$*)

$(RELEASE)/seeds7.status: | $(SEEDS:%=$(RELEASE)/seed7_%.status)
	$(call stage,$(RELEASE_MAKE) seeds-report)

$(RELEASE)/seeds8.status: | $(SEEDS:%=$(RELEASE)/seed8_%.status)
	$(call stage,$(RELEASE_MAKE) SPEED=8 PNR=$(PNR8) seeds-report)

$(RELEASE)/netlist_smoke.status: | $(RELEASE)/synth.status
	$(call stage,test -s $(SYNTH_JSON) && $(RELEASE_SUBMAKE) netlist-smoke)

# Units out of context, each in its own synthesis. They wait for the
# full-size synthesis only so that the eight seeds take the free slots first.
$(RELEASE)/ooc_link_path.status: | $(RELEASE)/synth.status
	$(call stage,$(RELEASE_MAKE) ooc UNIT=link_path OOC_FREQ=141 OOC_PREPACK=flow/link_path_clocks.py \
	  OOC_CLOCKS="link_clk=141 pix_clk=87 reg_clk=67")

$(RELEASE)/ooc_reg_domain.status: | $(RELEASE)/synth.status
	$(call stage,$(RELEASE_MAKE) ooc UNIT=reg_domain OOC_FREQ=67 OOC_PREPACK=flow/reg_domain_clocks.py \
	  OOC_CLOCKS="reg_clk=67 link_clk=141x8 pix_clk=87x4")

# The frame lock alone on every seed of the release, each in its own folder
$(RELEASE)/ooc_frame_lock_seed%.status: | $(RELEASE)/synth.status
	$(call stage,$(RELEASE_MAKE) ooc UNIT=frame_lock OOC_FREQ=87 SEED=$* OOC=$(BUILD)/ooc/frame_lock_seed$*)

$(RELEASE)/ooc_line_selector.status: | $(RELEASE)/synth.status
	$(call stage,$(RELEASE_MAKE) ooc UNIT=line_selector OOC_FREQ=87)

# Results of the committed seed. A stage that needs the routed design checks
# for it first, because make would otherwise place and route the seed again.
$(RELEASE)/crossings.status: | $(RELEASE)/seed7_$(SEED).status
	$(call stage,test -s $(PNR)/placed_seed$(SEED).json && $(RELEASE_MAKE) crossings \
	  && cp $(CROSSINGS)/crossings_seed$(SEED).md $(RELEASE)/)

# The tables follow the crossing check, which writes the SDF that they read.
# They replace the tables that the documents include.
$(RELEASE)/tables.status: | $(RELEASE)/crossings.status
	$(call stage,test -s $(PNR)/placed_seed$(SEED).json && test -s $(SDF) \
	  && $(RELEASE_MAKE) floorplan RUN="the release run of commit $$(git rev-parse --short HEAD)$(comma) seed $(SEED)" \
	  && cp $(CROSSINGS)/floorplan_tables_seed$(SEED).rst doc/floorplan_tables.rst \
	  && cp $(CROSSINGS)/io_timing_tables_seed$(SEED).rst doc/io_timing_tables.rst \
	  && cp doc/floorplan_tables.rst doc/io_timing_tables.rst $(RELEASE)/)

$(RELEASE)/pictures.status: | $(RELEASE)/seed7_$(SEED).status
	$(call stage,test -f $(PNR)/checked_seed$(SEED) && $(RELEASE_MAKE) placement \
	  && cp $(PNR)/placement_seed$(SEED)_unit.png $(PNR)/placement_seed$(SEED)_clock.png $(RELEASE)/)

$(RELEASE)/bitstream.status: | $(RELEASE)/seed7_$(SEED).status
	$(call stage,test -f $(PNR)/checked_seed$(SEED) && $(RELEASE_MAKE) pack \
	  && (cd $(BUILD)/pack && sha256sum vashon_top.bit) > $(RELEASE)/vashon_top.bit.sha256 \
	  && cat $(RELEASE)/vashon_top.bit.sha256 && stat -c '%s bytes' $(BUILD)/pack/vashon_top.bit)

# Coverage runs a simulation on every core, more than the job limit allows
# for, so it waits until only the long runs are left. Note that coverage and xcheck
# write under build/ whatever BUILD is, so their stage logs hold the figures.
$(RELEASE)/coverage.status: | $(patsubst %,$(RELEASE)/%.status,$(filter-out versions full_% coverage,$(RELEASE_STAGES)))
	$(call stage,$(RELEASE_SUBMAKE) coverage)
