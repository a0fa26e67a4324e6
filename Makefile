SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# SETTINGS
TOP := hawthorn_nse
BUILD_DIR := build/$(TOP)
THREADS ?= 8
# The layout closes at the period of the 1.2 GHz grade, and sign-off also times it at 943 ps.
CORE_PERIOD ?= 833
export CORE_PERIOD
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
PYTHON_EXE ?= python3
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_STAGES := floorplan pdn scan_swap bitslice global_place scan_stitch detail_place cts route

PLACED_STAGE := scan_stitch
PLACED_EQUIV_DIR := $(BUILD_DIR)/equiv_placed
SCAN_STAGE ?= scan_stitch
SCAN_SIM_DIR := build/scan_sim
XCHECK_DIR := build/xcheck
CI_DIR := build/ci

# LAYOUT
# One layout serves both speed grades, and the layout checks, the views, the hand-off and the picture read it.
LAYOUT_DIR := $(BUILD_DIR)
OWN_DIR := build/signoff/own
PLACED_CHECK_STAGE := detail_place
LAYOUT_FINAL_DIR := $(LAYOUT_DIR)/final

include tools/tools.mk

.DEFAULT_GOAL := place

.PHONY: synth equiv equiv-placed equiv-final place $(LAYOUT_STAGES) eco final gds views handoff picture
.PHONY: bench scan-sim xcheck vt-share floorplan-check sites-check clock-check
.PHONY: signoff signoff-run checksums clean FORCE
.PHONY: ci ci-start ci-function ci-flow ci-equiv ci-early ci-floorplan ci-scan-tie

# STAMPS
# A stamp holds the hash of a stage's inputs and options, and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes and not when their dates do.
# The new hash has a name of its own for each make, so that two makes in one build folder do not collide.
# stamp(files, options)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) tools/synth.tcl $(SDC) /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_OPTIONS) period=$(CORE_PERIOD))

equiv: $(SYNTH_DIR)/equiv/equivalent

equiv-placed: $(PLACED_EQUIV_DIR)/equivalent

# The same proof on the routed netlist of the final stage.
equiv-final:
	$(MAKE) --no-print-directory equiv-placed PLACED_STAGE=final PLACED_EQUIV_DIR=$(BUILD_DIR)/equiv_final
	@echo "EQUIVALENCE PASS: final netlist and RTL"

# LAYOUT
# Each stage reads the database of the one before it (the floorplan reads the netlist) and writes its own.
SRAM_LAYOUT_VIEW := $(BUILD_DIR)/sram_view/fakeram_256x128.lib
LAYOUT_INPUTS := flow/settings.tcl flow/procs.tcl $(SDC) /opt/signoff/sdc.tcl $(SRAM_LAYOUT_VIEW)

# The SRAM view that the layout stages read, with a slew limit on its input pins (flow/settings.tcl).
$(SRAM_LAYOUT_VIEW): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib scripts/sram_layout_view.py
	@mkdir -p $(@D)
	python3 scripts/sram_layout_view.py --view $< --fraction 0.85 --out $@

define layout_stage
$(1): $(BUILD_DIR)/$(1)/$(TOP).odb

$(BUILD_DIR)/$(1)/inputs.sha256: $(2) flow/$(1).tcl $(LAYOUT_INPUTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads=$$(THREADS) period=$$(CORE_PERIOD) $$(PNR_VERSION))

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
$(eval $(call layout_stage,cts,$(BUILD_DIR)/detail_place/$(TOP).odb))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts/$(TOP).odb))

place: detail_place

LAYOUT_DEFS := $(foreach stage,$(LAYOUT_STAGES),$(BUILD_DIR)/$(stage)/$(TOP).def)
$(LAYOUT_DEFS): $(BUILD_DIR)/%/$(TOP).def: $(BUILD_DIR)/%/$(TOP).odb ;

$(BUILD_DIR)/pdn/power_sources.toml: $(BUILD_DIR)/pdn/$(TOP).odb ;

$(BUILD_DIR)/bitslice/sites.tsv: $(BUILD_DIR)/bitslice/$(TOP).odb ;

# ECO
# With sign-off's parasitics of the finished layout (ECO_SPEF_SLOW, ECO_SPEF_FAST or both), flow/eco.tcl repairs
# that layout. Without them the routed database passes through unchanged.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
ECO_SPEFS := $(strip $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))

eco: $(ECO_DIR)/$(TOP).odb

$(ECO_DIR)/inputs.sha256: $(BUILD_DIR)/route/$(TOP).odb $(if $(ECO_SPEFS),$(ECO_SPEFS) flow/eco.tcl flow/finish.tcl $(LAYOUT_INPUTS)) FORCE
	$(call stamp,$(filter-out FORCE,$^),slow=$(ECO_SPEF_SLOW) fast=$(ECO_SPEF_FAST) \
	  $(if $(ECO_SPEFS),threads=$(THREADS) period=$(CORE_PERIOD) $(PNR_VERSION)))

ifeq ($(ECO_SPEFS),)
$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha256
	rm -f $(ECO_DIR)/$(TOP).v $(ECO_DIR)/$(TOP).spef
	cp $(BUILD_DIR)/route/$(TOP).odb $(BUILD_DIR)/route/$(TOP).def $(ECO_DIR)/
	echo "no sign-off parasitics given, the routed database is passed through" | tee $(ECO_DIR)/eco.log
else
# The repair reads the final layout that the parasitics were extracted from. It stops unless that layout was
# finished from the current route through a pass-through ECO, because it would otherwise repair an older layout.
$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha256
	@test -s $(BUILD_DIR)/final/$(TOP).odb || { echo "no final layout to repair: build one without ECO parasitics first"; exit 1; }
	@cmp -s $(BUILD_DIR)/route/$(TOP).odb $@ || \
	  { echo "the final layout is not from the current route: build it without ECO parasitics first"; exit 1; }
	$(call run_stage,eco,ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST))
	@test -s $@
endif

# FINAL
# flow/final.tcl reads the routed database from route/. It runs on a view of the build folder in which route/ is
# the ECO stage, so that it finishes the ECO's result.
FINAL_DIR := $(BUILD_DIR)/final
FINAL_INPUT := $(BUILD_DIR)/final_input

final: $(FINAL_DIR)/$(TOP).odb

$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/$(TOP).odb $(BUILD_DIR)/pdn/power_sources.toml flow/final.tcl flow/finish.tcl \
  $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),threads=$(THREADS) period=$(CORE_PERIOD) $(PNR_VERSION))

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha256
	rm -rf $(FINAL_INPUT)
	mkdir -p $(FINAL_INPUT)
	ln -s ../eco $(FINAL_INPUT)/route
	ln -s ../pdn $(FINAL_INPUT)/pdn
	ln -s ../final $(FINAL_INPUT)/final
	ln -s ../sram_view $(FINAL_INPUT)/sram_view
	$(call run_flow,flow/final.tcl,$(FINAL_DIR)/final.log,BUILD_DIR=$(FINAL_INPUT))
	@test -s $@

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).spef: $(FINAL_DIR)/$(TOP).odb ;

# GDS
GDS := $(LAYOUT_FINAL_DIR)/$(TOP).gds
GDS_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)' 2>/dev/null)

gds: $(GDS)

# gds_rules(layout folder)
define gds_rules
$(1)/gds/inputs.sha256: $(1)/final/$(TOP).def flow/gds.py FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(GDS_VERSION))

$(1)/final/$(TOP).gds: $(1)/gds/inputs.sha256
	$$(PYTHON_EXE) flow/gds.py --def $(1)/final/$(TOP).def --out $$@ 2>&1 | tee $(1)/gds/gds.log
	@test -s $$@
endef

$(eval $(call gds_rules,$(BUILD_DIR)))

# EXTRACTION
# The hand-off parasitics are sign-off's own extraction of the final layout, so that the parent times the block
# with the parasitics that sign-off timed. The flow's extraction put about 8% more capacitance on the nets, which
# read setup 7 ps worse and hold up to 2.6 ps better than sign-off (runs/views_parasitics.rst). A run empties its
# folder, so the stamp stands beside it. ASAP7 has one set of extraction rules, so the three corners' files differ
# only in their date line, which the copies in the views leave empty. The layout is extracted under the
# configuration at 943 ps.
EXTRACT_DIR := $(LAYOUT_DIR)/extraction
EXTRACT_TAGS := slow=SS typical=TT fast=FF
EXTRACT_SPEFS := $(foreach tag,SS TT FF,$(EXTRACT_DIR)/parasitics/$(tag).spef)

# extract_spef(corner): sign-off's parasitics of a view corner
extract_spef = $(EXTRACT_DIR)/parasitics/$(patsubst $(1)=%,%,$(filter $(1)=%,$(EXTRACT_TAGS))).spef

.PHONY: extraction

extraction: $(EXTRACT_SPEFS)

# extraction_rules(layout folder, configuration)
define extraction_rules
$(1)/extraction.sha256: $(1)/final/$(TOP).def $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(shell signoff --version 2>/dev/null))

$(foreach tag,SS TT FF,$(1)/extraction/parasitics/$(tag).spef) &: $(1)/extraction.sha256
	signoff run $(2) --only parasitics --out $(1)/extraction -j $$(THREADS) 2>&1 | tee $(1)/extraction.log
	grep -q '^PASS  *parasitics' $(1)/extraction.log
	@for tag in SS TT FF; do test -s $(1)/extraction/parasitics/$$$$tag.spef || { echo "no $$$$tag.spef"; exit 1; }; done
endef

$(eval $(call extraction_rules,$(BUILD_DIR),signoff/$(TOP).toml))

# HAND-OFF VIEWS
# One session a view: the abstract gives the LEF and netlist, each corner its Liberty, timed with the copy of
# sign-off's parasitics that is handed off beside it, and each corner at each grade's period both modes' SDC.
# The port budgets of an SDC count from a register near the mean clock arrival, which differs between corners, so
# each corner has its own SDC, read on that corner's cells and parasitics as sign-off reads it.
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_PERIODS := 943 833
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP).$(corner).lib)
VIEW_SPEFS := $(VIEW_LIBS:.lib=.spef)
VIEW_ABSTRACT := $(VIEW_DIR)/$(TOP).v
VIEW_SDC_KEYS := $(foreach period,$(VIEW_PERIODS),$(foreach corner,$(VIEW_CORNERS),$(period).$(corner)))
VIEW_FUNC_SDCS := $(foreach key,$(VIEW_SDC_KEYS),$(VIEW_DIR)/$(TOP).func_$(key).sdc)
VIEW_SDCS := $(VIEW_FUNC_SDCS) $(foreach key,$(VIEW_SDC_KEYS),$(VIEW_DIR)/$(TOP).shift_$(key).sdc)
VIEW_FILES := $(VIEW_DIR)/$(TOP).lef $(VIEW_ABSTRACT) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS)

views: $(VIEW_DIR)/$(TOP).lef $(VIEW_FUNC_SDCS) $(VIEW_LIBS)

$(VIEW_DIR)/inputs.sha256: $(LAYOUT_FINAL_DIR)/$(TOP).odb flow/views.tcl $(VIEW_TIMER_TCL) $(LAYOUT_INPUTS) $(SHIFT_SDC) \
  $(EXTRACT_SPEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),threads=$(THREADS) period=$(CORE_PERIOD) $(PNR_VERSION))

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/inputs.sha256
	$(call run_flow,flow/views.tcl,$(VIEW_DIR)/abstract.log,BUILD_DIR=$(LAYOUT_DIR) VIEW=abstract)
	@test -s $@

$(VIEW_SPEFS): $(VIEW_DIR)/$(TOP).%.spef: $(VIEW_DIR)/inputs.sha256
	sed '1,10s/^\*DATE .*/*DATE ""/' $(call extract_spef,$*) > $@

$(VIEW_LIBS): $(VIEW_DIR)/$(TOP).%.lib: $(VIEW_DIR)/$(TOP).%.spef
	$(call run_flow,flow/views.tcl,$(VIEW_DIR)/$*.log,BUILD_DIR=$(LAYOUT_DIR) VIEW=$* \
	  VIEW_TIMER_TCL=$(abspath $(VIEW_TIMER_TCL)) VIEW_SPEF=$<)
	@test -s $@

# The stem is the period and the corner, as in 943.slow.
.SECONDEXPANSION:
# The SDC sessions run in OpenROAD from the final DEF, so that the port budgets count from the register that
# sign-off's timing chooses at each corner.
$(VIEW_FUNC_SDCS): $(VIEW_DIR)/$(TOP).func_%.sdc: $(VIEW_DIR)/$(TOP).$$(subst .,,$$(suffix $$*)).spef
	for mode in shift func; do \
	  BUILD_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) FUNC_SDC=$(SDC) VIEW=constraints VIEW_MODE=$$mode \
	    CORE_PERIOD=$(basename $*) VIEW_CORNER=$(subst .,,$(suffix $*)) VIEW_SPEF=$< SHIFT_SDC=$(SHIFT_SDC) \
	    openroad -exit -no_init -threads $(THREADS) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/constraints_$${mode}_$*.log; \
	done
	@test -s $@ && test -s $(VIEW_DIR)/$(TOP).shift_$*.sdc

$(VIEW_ABSTRACT): $(VIEW_DIR)/$(TOP).lef ;

$(VIEW_DIR)/$(TOP).shift_%.sdc: $(VIEW_DIR)/$(TOP).func_%.sdc ;

# HAND-OFF
# The views, the GDS and the register sites of the placement script, with a checksum list.
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_FILES := $(GDS) $(VIEW_FILES) $(BUILD_DIR)/bitslice/sites.tsv

handoff: $(HANDOFF_DIR)/SHA256SUMS

$(LAYOUT_DIR)/handoff.sha256: $(HANDOFF_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(HANDOFF_DIR)/SHA256SUMS: $(LAYOUT_DIR)/handoff.sha256
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(GDS) $(VIEW_FILES) $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/bitslice/sites.tsv $(HANDOFF_DIR)/$(TOP).sites.tsv
	cd $(HANDOFF_DIR) && sha256sum $(TOP).* > SHA256SUMS

# PICTURE
# The layout viewer draws 1,000 pixels wide. The copy for the README is scaled down to a palette image.
PICTURE_DIR := $(LAYOUT_DIR)/picture

picture: $(PICTURE_DIR)/$(TOP).png

$(PICTURE_DIR)/inputs.sha256: $(LAYOUT_FINAL_DIR)/$(TOP).def flow/picture.tcl flow/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PICTURE_DIR)/$(TOP).png: $(PICTURE_DIR)/inputs.sha256
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LAYOUT_DIR) PICTURE_STAGE=final PICTURE=$(PICTURE_DIR)/full.png \
	  openroad -exit -no_init -threads $(THREADS) flow/picture.tcl 2>&1 | tee $(PICTURE_DIR)/picture.log
	magick $(PICTURE_DIR)/full.png -resize 640x -strip PNG8:$@

# BENCH
bench:
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench --out build/signoff_bench -j $(THREADS)

# SCAN SHIFT AND RESET CHECKS
# The simulator's rules for both are in tools/tools.mk.
scan-sim: $(SCAN_SIM_DIR)/passed

$(BUILD_DIR)/scan_stitch/chains.tsv: $(BUILD_DIR)/scan_stitch/$(TOP).odb ;

xcheck: $(XCHECK_DIR)/passed

# LAYOUT CHECKS
CHECK_DIR := $(LAYOUT_DIR)/checks
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach flavour,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram_256x128.lef
SLVT_MAX_PCT := 32

vt-share: $(LAYOUT_FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_vt_share.py --def $< $(addprefix --lef ,$(CELL_LEFS)) --max-pct $(SLVT_MAX_PCT) \
	  2>&1 | tee $(CHECK_DIR)/vt_share.txt

# floorplan_check(stage): the floorplan, pin, tap, chain and site checks on the layout of that stage
define floorplan_check
	@mkdir -p $(CHECK_DIR)
	BUILD_DIR=$(LAYOUT_DIR) PLACED_STAGE=$(1) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(CHECK_DIR)/floorplan_$(1).txt
endef

FLOORPLAN_CHECK_INPUTS := scripts/check_floorplan.tcl flow/settings.tcl $(BUILD_DIR)/floorplan/$(TOP).def \
  $(BUILD_DIR)/bitslice/sites.tsv

floorplan-check: $(FLOORPLAN_CHECK_INPUTS) $(LAYOUT_DIR)/$(PLACED_CHECK_STAGE)/$(TOP).def
	$(call floorplan_check,$(PLACED_CHECK_STAGE))

sites-check: $(FLOORPLAN_CHECK_INPUTS) $(LAYOUT_FINAL_DIR)/$(TOP).def
	$(call floorplan_check,final)

clock-check: $(LAYOUT_FINAL_DIR)/$(TOP).def $(LAYOUT_FINAL_DIR)/$(TOP).spef $(SDC)
	@mkdir -p $(CHECK_DIR)/clock_tree
	python3 scripts/check_clock_tree.py --def $(LAYOUT_FINAL_DIR)/$(TOP).def --sdc $(SDC) \
	  --spef $(LAYOUT_FINAL_DIR)/$(TOP).spef \
	  --threads $(THREADS) --log-dir $(CHECK_DIR)/clock_tree 2>&1 | tee $(CHECK_DIR)/clock_tree.txt

# WORST PATHS
# The five worst endpoints of func at SS (setup) and FF (hold) and of shift at SS, on the final layout with the
# flow's own extraction, for the run records.
PATHS_DIR := $(LAYOUT_DIR)/paths

.PHONY: paths gates

paths: $(LAYOUT_FINAL_DIR)/$(TOP).def $(LAYOUT_FINAL_DIR)/$(TOP).spef
	@mkdir -p $(PATHS_DIR)
	for run in func:slow:max func:fast:min shift:slow:max; do \
	  IFS=: read -r mode corner check <<< "$$run"; \
	  BUILD_DIR=$(LAYOUT_DIR) MODE=$$mode CORNER=$$corner PATHS=5 openroad -exit -no_init -threads $(THREADS) \
	    scripts/report_paths.tcl > $(PATHS_DIR)/$${mode}_$${corner}.log 2>&1; \
	  python3 scripts/summarize_paths.py $(PATHS_DIR)/$${mode}_$${corner}_$$check.rpt \
	    | tee $(PATHS_DIR)/$${mode}_$${corner}_$$check.txt; \
	done

# CLOCK GATES
# Each group of clock gates with its worst enable setup slack and the arrivals at the gates and at their sinks,
# against the free-running tree, on the final layout at CORNER (slow by default).
gates: $(LAYOUT_FINAL_DIR)/$(TOP).def $(LAYOUT_FINAL_DIR)/$(TOP).spef
	@mkdir -p $(PATHS_DIR)
	BUILD_DIR=$(LAYOUT_DIR) openroad -exit -no_init -threads $(THREADS) scripts/report_gates.tcl 2>&1 \
	  | tee $(PATHS_DIR)/gates.log | grep -A 20 '^corner'

# HAND-OFF VIEW CHECKS
# The LEF and each corner's Liberty model against the routed layout. Sign-off judges the GDS (drc, lvs) and runs
# the bench on the netlist of the same layout (gatesim).
VIEW_CHECK_DIR := $(CHECK_DIR)/views
LIBERTY_CHECKS := $(addprefix liberty-check-,$(VIEW_CORNERS))

.PHONY: view-checks lef-check $(LIBERTY_CHECKS) pin-table

view-checks: lef-check $(LIBERTY_CHECKS)

lef-check: $(VIEW_DIR)/$(TOP).lef $(LAYOUT_FINAL_DIR)/$(TOP).def
	@mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/check_lef.py --lef $< --def $(LAYOUT_FINAL_DIR)/$(TOP).def --settings flow/settings.tcl \
	  2>&1 | tee $(VIEW_CHECK_DIR)/lef.txt

$(LIBERTY_CHECKS): liberty-check-%: $(VIEW_DIR)/$(TOP).%.lib $(VIEW_DIR)/$(TOP).%.spef $(LAYOUT_FINAL_DIR)/$(TOP).def \
  $(SDC)
	@mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/check_liberty.py --lib $< --corner $* --def $(LAYOUT_FINAL_DIR)/$(TOP).def \
	  --spef $(VIEW_DIR)/$(TOP).$*.spef --sdc $(SDC) --settings flow/settings.tcl \
	  --work $(VIEW_CHECK_DIR)/liberty_$* --threads $(THREADS) 2>&1 | tee $(VIEW_CHECK_DIR)/liberty_$*.txt

# DROP AT PLACEMENT
# The static drop of the placed layout, with the cell power of the 833 ps sign-off run (its power table) and
# 3 mW for each SRAM. Sign-off's own drop check extracts the routed nets for its power, so it reads only the
# final layout.
IR_POWER ?= build/signoff/$(TOP)_1200/power/instances.tsv

.PHONY: ir-placed

ir-placed: $(BUILD_DIR)/detail_place/$(TOP).odb $(BUILD_DIR)/pdn/power_sources.toml scripts/ir_placed.tcl
	@test -s $(IR_POWER) || { echo "IR PLACED FAIL: no power table $(IR_POWER)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(call run_flow,scripts/ir_placed.tcl,$(CHECK_DIR)/ir_placed.txt,IR_STAGE=detail_place IR_POWER=$(IR_POWER))

# FOOTPRINT
# The signal pins of the final DEF and the supply shapes of the LEF view against those of release 1.0, which
# scripts/footprint.py wrote from the 1.0 final DEF and LEF view into the reference table.
FOOTPRINT_REFERENCE := tests/cases/footprint/release_1.0.tsv

.PHONY: footprint-check

footprint-check: $(VIEW_DIR)/$(TOP).lef $(LAYOUT_FINAL_DIR)/$(TOP).def $(FOOTPRINT_REFERENCE) scripts/footprint.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/footprint.py check --def $(LAYOUT_FINAL_DIR)/$(TOP).def --lef $(VIEW_DIR)/$(TOP).lef \
	  --reference $(FOOTPRINT_REFERENCE) 2>&1 | tee $(CHECK_DIR)/footprint.txt

# PIN TABLE
# doc/pins.rst is generated from the routed DEF, for doc/integration.rst to include.
PIN_TABLE := doc/pins.rst

pin-table: $(LAYOUT_FINAL_DIR)/$(TOP).def
	python3 scripts/pin_table.py --def $< --out $(PIN_TABLE)

# HAND-OFF TIMING
# The hand-off netlist, SPEF and SDC timed alone with the kit's cell views, one session for each corner, mode and
# period, against the slack of both sign-off runs of the same build.
VIEWS_TIMING_DIR := $(CHECK_DIR)/views_timing
SIGNOFF_REPORTS := 943=build/signoff/$(TOP)/report.json 833=build/signoff/$(TOP)_1200/report.json

.PHONY: views-timing

views-timing: $(HANDOFF_DIR)/SHA256SUMS scripts/views_timing.py scripts/views_timing.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_TIMING_DIR)
	python3 scripts/views_timing.py --handoff $(HANDOFF_DIR) --top $(TOP) --settings flow/settings.tcl \
	  --script scripts/views_timing.tcl $(addprefix --signoff ,$(SIGNOFF_REPORTS)) --work $(VIEWS_TIMING_DIR) \
	  --jobs $(THREADS) 2>&1 | tee $(VIEWS_TIMING_DIR).txt

# SRAM PATHS
# The SRAM has a typical view only. Its clock to output, setup and hold are scaled by the kit's own ratio of cell
# delays between each corner and TT, read at the slews and loads of the SRAM pins, and every path into and out of
# each SRAM is timed at SS and FF at both periods, with the scaled view and with the typical one, on sign-off's
# parasitics of the final layout.
SRAM_DIR := $(LAYOUT_DIR)/sram_paths
SRAM_LIBERTY_DIR := $(SRAM_DIR)/liberty
SRAM_KIT_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_PERIODS := 943 833
SRAM_SIGNOFF := 943=build/signoff/$(TOP) 833=build/signoff/$(TOP)_1200

.PHONY: sram-paths

sram-paths: $(LAYOUT_FINAL_DIR)/$(TOP).def $(EXTRACT_SPEFS)
	@rm -rf $(SRAM_DIR)
	@mkdir -p $(SRAM_DIR)/logs
	@start=$$(date +%s); status=0; \
	{ BUILD_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) SRAM_SPEF=$(call extract_spef,typical) \
	    SRAM_PINS=$(SRAM_DIR)/sram_pins.tsv \
	    openroad -exit -no_init -threads $(THREADS) scripts/sram_pins.tcl > $(SRAM_DIR)/logs/pins.log 2>&1 \
	    || { tail -n 5 $(SRAM_DIR)/logs/pins.log; echo "SRAM PATHS FAIL: no slews and loads at the SRAM pins"; exit 1; }; \
	  python3 scripts/sram_liberty.py --pins $(SRAM_DIR)/sram_pins.tsv --kit $(SRAM_KIT_DIR) \
	    --sram $(SRAM_KIT_DIR)/fakeram_256x128.lib --out $(SRAM_LIBERTY_DIR) \
	    || { echo "SRAM PATHS FAIL: no derived SRAM views"; exit 1; }; \
	  for entry in $(SRAM_SIGNOFF); do \
	    period=$${entry%%=*}; \
	    for corner in slow fast; do \
	      tag=$$(test $$corner = slow && echo SS || echo FF); \
	      for view in scaled typical; do \
	        log=$(SRAM_DIR)/logs/$${view}_$${corner}_$$period.log; \
	        BUILD_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) CORE_PERIOD=$$period CORNER=$$corner SRAM_VIEW=$$view \
	          SRAM_SPEF=$(EXTRACT_DIR)/parasitics/$$tag.spef SRAM_LIBERTY_DIR=$(SRAM_LIBERTY_DIR) \
	          SRAM_PATHS_DIR=$(SRAM_DIR) \
	          openroad -exit -no_init -threads $(THREADS) scripts/sram_paths.tcl > $$log 2>&1 \
	          || { echo "$$view SRAM view, $$corner corner, $$period ps:"; tail -n 3 $$log; }; \
	      done; \
	    done; \
	  done; \
	  python3 scripts/sram_table.py --dir $(SRAM_DIR) --periods $(SRAM_PERIODS) $(addprefix --signoff ,$(SRAM_SIGNOFF)); \
	} 2>&1 | tee $(SRAM_DIR)/sram_paths.txt || status=$$?; \
	echo "sram-paths took $$(( $$(date +%s) - start )) s" | tee -a $(SRAM_DIR)/sram_paths.txt; \
	exit $$status

# SRAM PINS
# Every SRAM pin of the layout under test, on sign-off's extraction of it at SS, TT and FF: each input's transition
# and each output's load against the SRAM view's range, with the driver of each net. One session a corner.
SRAM_PINS_DIR := $(CHECK_DIR)/sram_pins
SRAM_PINS_CORNERS := slow=SS typical=TT fast=FF

.PHONY: sram-pins

sram-pins: $(LAYOUT_FINAL_DIR)/$(TOP).def $(EXTRACT_SPEFS) scripts/sram_pin_check.tcl scripts/sram_pin_check.py
	@rm -rf $(SRAM_PINS_DIR)
	@mkdir -p $(SRAM_PINS_DIR)
	@for entry in $(SRAM_PINS_CORNERS); do \
	  corner=$${entry%%=*}; tag=$${entry##*=}; \
	  BUILD_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) CORNER=$$corner SRAM_PIN_DEF=$(LAYOUT_FINAL_DIR)/$(TOP).def \
	    SRAM_PIN_SPEF=$(EXTRACT_DIR)/parasitics/$$tag.spef SRAM_PIN_TABLE=$(SRAM_PINS_DIR)/$$tag.tsv \
	    openroad -exit -no_init -threads $(THREADS) scripts/sram_pin_check.tcl > $(SRAM_PINS_DIR)/$$tag.log 2>&1 \
	    || { tail -n 3 $(SRAM_PINS_DIR)/$$tag.log; echo "no pin table at $$tag"; }; \
	done
	python3 scripts/sram_pin_check.py --lib $(SRAM_KIT_DIR)/fakeram_256x128.lib \
	  $(foreach tag,SS TT FF,--table $(tag)=$(SRAM_PINS_DIR)/$(tag).tsv) 2>&1 | tee $(SRAM_PINS_DIR).txt

# WORD INDEX PROOF
# The ingest beside a copy with WORD_INDEX_PROOF_PATCH applied, both from one arbitrary state and on the same
# inputs. The proof by k-induction holds every output that the feedback buffer reads equal, and write_own,
# write_address and write_data only while write_enable is high. A proof that does not finish fails.
WORD_INDEX_PROOF_DIR := build/word_index/proof
WORD_INDEX_PROOF_PATCH ?= tests/cases/word_index/mutant_91.patch
WORD_INDEX_PROOF_FILES := tests/word_index_proof/word_index.sby tests/word_index_proof/word_index_miter.sv

.PHONY: word-index-proof

word-index-proof: rtl/nse_ingest.sv $(WORD_INDEX_PROOF_FILES) $(WORD_INDEX_PROOF_PATCH)
	@rm -rf $(WORD_INDEX_PROOF_DIR)
	@mkdir -p $(WORD_INDEX_PROOF_DIR)/mutant/rtl
	cp rtl/nse_ingest.sv $(WORD_INDEX_PROOF_FILES) $(WORD_INDEX_PROOF_DIR)
	cp rtl/nse_ingest.sv $(WORD_INDEX_PROOF_DIR)/mutant/rtl
	patch -p1 --batch --forward --fuzz=0 -d $(WORD_INDEX_PROOF_DIR)/mutant -i $(abspath $(WORD_INDEX_PROOF_PATCH))
	sed 's/^module nse_ingest (/module nse_ingest_mutant (/' $(WORD_INDEX_PROOF_DIR)/mutant/rtl/nse_ingest.sv \
	  > $(WORD_INDEX_PROOF_DIR)/nse_ingest_mutant.sv
	grep -q '^module nse_ingest_mutant (' $(WORD_INDEX_PROOF_DIR)/nse_ingest_mutant.sv
	@start=$$(date +%s); status=0; \
	(cd $(WORD_INDEX_PROOF_DIR) && timeout 900 sby -f word_index.sby > sby.log 2>&1) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [[ $$status = 0 ]] && grep -q 'successful proof by k-induction' $(WORD_INDEX_PROOF_DIR)/sby.log \
	   && grep -q 'DONE (PASS, rc=0)' $(WORD_INDEX_PROOF_DIR)/sby.log; then \
	  echo "WORD INDEX PROOF PASS: outputs equal with $(WORD_INDEX_PROOF_PATCH), proved by k-induction, $$seconds s"; \
	else \
	  grep -E 'Assert failed|ERROR|DONE' $(WORD_INDEX_PROOF_DIR)/sby.log | sed 's/^SBY [0-9:]* //' | head -n 5; \
	  echo "WORD INDEX PROOF FAIL: $(WORD_INDEX_PROOF_PATCH), exit $$status, $$seconds s"; \
	  exit 1; \
	fi

# SIGN-OFF
# Both speed grades read the one layout: signoff/hawthorn_nse.toml at 943 ps and signoff/hawthorn_nse_1200.toml at
# 833 ps, each with the whole sign-off of its configuration. The two runs go side by side, and the project's own
# checks (scripts/signoff_own.sh) then run whatever the verdicts. A configuration passes on SIGNOFF PASS and on
# SIGNOFF OPEN, where every failure is on the pending list.
# SIGNOFF_FLAGS passes --record, which renews runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_NAMES := $(TOP) $(TOP)_1200
SIGNOFF_NAME ?= $(TOP)
SIGNOFF_LOG := build/signoff/$(SIGNOFF_NAME).log
SIGNOFF_RESULT := build/signoff/$(SIGNOFF_NAME).result
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml

signoff: $(FINAL_DIR)/$(TOP).gds views handoff picture paths
	@mkdir -p build/signoff
	status=0; \
	pids=(); \
	for name in $(SIGNOFF_NAMES); do \
	  $(MAKE) --no-print-directory signoff-run SIGNOFF_NAME=$$name > build/signoff/$$name.make.log 2>&1 & \
	  pids+=($$!); \
	done; \
	for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	for name in $(SIGNOFF_NAMES); do tail -n 1 build/signoff/$$name.make.log; done; \
	OWN_DIR=$(OWN_DIR) LAYOUT_FINAL_DIR=$(LAYOUT_FINAL_DIR) bash scripts/signoff_own.sh $(foreach name,$(SIGNOFF_NAMES),build/signoff/$(name).result) \
	  || status=1; \
	exit $$status

signoff-run: $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@rm -f $(SIGNOFF_RESULT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(SIGNOFF_NAME) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_LOG) || status=$$?; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	pattern='^SIGNOFF (PASS|OPEN)( |$$)'; \
	if [[ $$status = 0 && $$verdict =~ $$pattern ]]; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(SIGNOFF_NAME) $$verdict (exit $$status)" | tee $(SIGNOFF_RESULT); \
	test $$result = PASS

# CHECKSUMS
# The final DEF, and the GDS without the time stamps that each stream carries.

checksums:
	sha256sum $(FINAL_DIR)/$(TOP).def
	python3 scripts/gds_digest.py $(FINAL_DIR)/$(TOP).gds

# CONTINUOUS INTEGRATION
# Every part fails the run on its first failure, and build/ci/times.txt keeps how long each took.
# Mutants join the function checks once the bench passes, and coverage at RTL freeze.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_DESIGN_CHECKS := lock,design

# timed(part, command)
define timed
	@mkdir -p $(CI_DIR)
	@echo '$(2)'
	@start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "$(1): $$(test $$status = 0 && echo passed || echo failed) in $$(( $$(date +%s) - start )) s" \
	  | tee -a $(CI_DIR)/times.txt; \
	exit $$status
endef

ci: ci-start ci-function ci-flow ci-equiv ci-early ci-floorplan ci-scan-tie
	@cat $(CI_DIR)/times.txt

ci-start:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt

ci-function: ci-start
	$(call timed,function,signoff run signoff/$(TOP)_1200.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(CI_DIR)/signoff_function -j $(THREADS))
	$(call timed,design at 943 ps,signoff run signoff/$(TOP).toml --only $(CI_DESIGN_CHECKS) \
	  --out $(CI_DIR)/signoff_design -j $(THREADS))

ci-flow: ci-start
	$(call timed,flow,$(MAKE) --no-print-directory $(PLACED_STAGE))

ci-equiv: ci-flow
	$(call timed,equivalence,$(MAKE) --no-print-directory equiv-placed)

# Both grades, on the one placed layout. Its best verdict is SIGNOFF PARTIAL, and a last line without a verdict
# is a failure too.
ci-early: ci-flow
	$(call timed,early 943 ps,$(call early_run,$(TOP)))
	$(call timed,early 833 ps,$(call early_run,$(TOP)_1200))

# early_run(name)
early_run = signoff run signoff/$(1).toml --early $(BUILD_DIR)/$(PLACED_STAGE)/$(TOP).def \
  --out $(CI_DIR)/signoff_early_$(1) -j $(THREADS) 2>&1 | tee $(CI_DIR)/signoff_early_$(1).log \
  && tail -n 1 $(CI_DIR)/signoff_early_$(1).log | grep -q "^SIGNOFF PARTIAL"

ci-floorplan: ci-flow
	$(call timed,floorplan check,BUILD_DIR=$(BUILD_DIR) PLACED_STAGE=$(PLACED_STAGE) \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(CI_DIR)/check_floorplan.log)

# The tie on scan_out exists only before stitching, so it is checked on the RTL and the synthesized netlist.
ci-scan-tie: ci-flow
	$(call timed,scan output tie,$(MAKE) --no-print-directory scan-tie)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
