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

include tools/tools.mk

.DEFAULT_GOAL := place

.PHONY: synth equiv place $(LAYOUT_STAGES) bench bench-lanes2 clean FORCE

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

clean:
	rm -rf $(BUILD_DIR)

FORCE:
