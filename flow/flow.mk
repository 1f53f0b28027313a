# Full-size implementation flow

BUILD ?= build
SPEED ?= 7
# the committed seed; seed 1's router did not converge on the RTL of b4ecab1
SEED ?= 2
SEEDS ?= 1 2 3 4
PLACER ?= heap

.PHONY: synth pnr pack seeds seeds-report placement

# Synthesis
FILE_LIST ?= rtl/files.f
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SYNTH_JSON := $(BUILD)/synth/vashon_top.json

synth: $(SYNTH_JSON)

$(SYNTH_JSON): $(FILE_LIST) $(shell cat $(FILE_LIST)) $(wildcard rtl/gen/*)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang -v $(ECP5_CELLS) -f $(FILE_LIST); \
	  synth_ecp5 -top vashon_top -json $@; tee -q -o $(@D)/stat.txt stat"

# Place and route, one run per seed
LPF := constraints/vashon.lpf
PNR := $(BUILD)/pnr

pnr: $(PNR)/checked_seed$(SEED)

# The old outputs are removed first, so that a failed run cannot pass the
# checks on the figures of an earlier one. nextpnr's exit status is left to the
# checks, which read its log and report. A run stopped by the time limit
# leaves no report and fails them.
PNR_TIMEOUT ?= 8100
.PRECIOUS: $(PNR)/report_seed%.json

$(PNR)/report_seed%.json: $(SYNTH_JSON) $(LPF) flow/sync_placement.py
	mkdir -p $(@D)
	rm -f $@ $(PNR)/checked_seed$* $(PNR)/pnr_seed$*.log $(PNR)/vashon_top_seed$*.config $(PNR)/placed_seed$*.json
	-timeout $(PNR_TIMEOUT) nextpnr-ecp5 --85k --package CABGA756 --speed $(SPEED) --lpf $(LPF) --json $(SYNTH_JSON) \
	  --placer $(PLACER) --seed $* --pre-route flow/sync_placement.py --textcfg $(PNR)/vashon_top_seed$*.config \
	  --write $(PNR)/placed_seed$*.json --report $@ -l $(PNR)/pnr_seed$*.log -q
	test -f $(PNR)/pnr_seed$*.log

# The routed design is written by the same run as the report.
$(PNR)/placed_seed%.json: $(PNR)/report_seed%.json ;

$(PNR)/checked_seed%: $(PNR)/report_seed%.json scripts/check_pnr.py scripts/check_input_delay.py
	rm -f $@
	python3 scripts/check_pnr.py --report $(PNR)/report_seed$*.json --log $(PNR)/pnr_seed$*.log \
	  > $(PNR)/check_seed$*.txt; status=$$?; cat $(PNR)/check_seed$*.txt; exit $$status
	python3 scripts/check_input_delay.py $(PNR)/vashon_top_seed$*.config
	touch $@

placement: $(PNR)/checked_seed$(SEED)
	python3 scripts/placement_png.py $(PNR)/placed_seed$(SEED).json $(PNR)/placement_seed$(SEED)_unit.png
	python3 scripts/placement_png.py --by clock $(PNR)/placed_seed$(SEED).json $(PNR)/placement_seed$(SEED)_clock.png

# Four seeds side by side. The committed seed must pass and at least one other.
seeds: $(SYNTH_JSON)
	-$(MAKE) -k -j4 $(foreach seed,$(SEEDS),$(PNR)/checked_seed$(seed))
	$(MAKE) --no-print-directory seeds-report

# The seeds' table from the runs as they are, without running any again
seeds-report:
	python3 scripts/check_pnr.py --dir $(PNR) --seeds $(SEEDS) --committed $(SEED) > $(PNR)/seeds.txt; \
	  status=$$?; cat $(PNR)/seeds.txt; exit $$status

# Bitstream
pack: $(BUILD)/pack/vashon_top.bit

$(BUILD)/pack/vashon_top.bit: $(PNR)/checked_seed$(SEED)
	mkdir -p $(@D)
	ecppack --compress $(PNR)/vashon_top_seed$(SEED).config $@

# Checker of the place-and-route results on its own cases, and the frame
# lock's late-bound tables
.PHONY: flow-checks
flow-checks:
	tests/flow/run.sh
	tests/flow/crossings.sh
	tests/flow/late_bound.sh
