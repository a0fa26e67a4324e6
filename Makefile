SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# SETTINGS
TOP := hawthorn_nse
BUILD_DIR := build/$(TOP)
THREADS ?= 8
LANES ?=
SDC := constraints/func.sdc
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_STAGES := floorplan pdn scan_swap bitslice global_place scan_stitch detail_place

PLACED_STAGE := scan_stitch
PLACED_EQUIV_DIR := $(BUILD_DIR)/equiv_placed
SCAN_STAGE ?= scan_stitch
SCAN_SIM_DIR := build/scan_sim
XCHECK_DIR := build/xcheck
CI_DIR := build/ci

include tools/tools.mk

.DEFAULT_GOAL := place

.PHONY: synth equiv equiv-placed place $(LAYOUT_STAGES) bench bench-lanes2 scan-sim xcheck clean FORCE
.PHONY: ci ci-start ci-function ci-flow ci-equiv ci-early ci-floorplan

# STAMPS
# A stamp holds the hash of a stage's inputs and options, and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes and not when their dates do.
# stamp(files, options)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) tools/synth.tcl $(SDC) /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_OPTIONS))

equiv: $(SYNTH_DIR)/equiv/equivalent

equiv-placed: $(PLACED_EQUIV_DIR)/equivalent

# LAYOUT
# Each stage reads the database of the one before it (the floorplan reads the netlist) and writes its own.
LAYOUT_INPUTS := flow/settings.tcl flow/procs.tcl $(SDC) /opt/signoff/sdc.tcl

define layout_stage
$(1): $(BUILD_DIR)/$(1)/$(TOP).odb

$(BUILD_DIR)/$(1)/inputs.sha256: $(2) flow/$(1).tcl $(LAYOUT_INPUTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads=$$(THREADS) $$(PNR_VERSION))

$(BUILD_DIR)/$(1)/$(TOP).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	$$(call run_stage,$(1))
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,$(BUILD_DIR)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,scan_swap,$(BUILD_DIR)/pdn/$(TOP).odb))
$(eval $(call layout_stage,bitslice,$(BUILD_DIR)/scan_swap/$(TOP).odb))
$(eval $(call layout_stage,global_place,$(BUILD_DIR)/bitslice/$(TOP).odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD_DIR)/global_place/$(TOP).odb))
$(eval $(call layout_stage,detail_place,$(BUILD_DIR)/scan_stitch/$(TOP).odb))

place: detail_place

# BENCH
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_bench -j $(THREADS)

bench-lanes2:
	bash scripts/bench_lanes2.sh

# SCAN SHIFT AND RESET CHECKS
# The simulator's rules for both are in tools/tools.mk.
scan-sim: $(SCAN_SIM_DIR)/passed

$(BUILD_DIR)/scan_stitch/chains.tsv: $(BUILD_DIR)/scan_stitch/$(TOP).odb ;

xcheck: $(XCHECK_DIR)/passed

# CONTINUOUS INTEGRATION
# Every part fails the run on its first failure, and build/ci/times.txt keeps how long each took.
# Mutants join the function checks once the bench passes, and coverage at RTL freeze.
CI_FUNCTION_CHECKS := lock,design,bench

# timed(part, command)
define timed
	@mkdir -p $(CI_DIR)
	@echo '$(2)'
	@start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "$(1): $$(test $$status = 0 && echo passed || echo failed) in $$(( $$(date +%s) - start )) s" \
	  | tee -a $(CI_DIR)/times.txt; \
	exit $$status
endef

ci: ci-start ci-function ci-flow ci-equiv ci-early ci-floorplan
	@cat $(CI_DIR)/times.txt

ci-start:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt

ci-function: ci-start
	$(call timed,function,signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff_function -j $(THREADS))

ci-flow: ci-start
	$(call timed,flow,$(MAKE) --no-print-directory $(PLACED_STAGE))

ci-equiv: ci-flow
	$(call timed,equivalence,$(MAKE) --no-print-directory equiv-placed)

# Its best verdict is SIGNOFF PARTIAL, and a last line without a verdict is a failure too.
ci-early: ci-flow
	$(call timed,early,signoff run signoff/$(TOP).toml --early $(BUILD_DIR)/$(PLACED_STAGE)/$(TOP).def \
	  --out $(CI_DIR)/signoff_early -j $(THREADS) 2>&1 | tee $(CI_DIR)/signoff_early.log \
	  && tail -n 1 $(CI_DIR)/signoff_early.log | grep -q "^SIGNOFF PARTIAL")

ci-floorplan: ci-flow
	$(call timed,floorplan check,BUILD_DIR=$(BUILD_DIR) PLACED_STAGE=$(PLACED_STAGE) \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(CI_DIR)/check_floorplan.log)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
