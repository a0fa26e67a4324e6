# COMMANDS
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# Versions go into every stamp, so a new tool reruns the stages that it runs.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# Timer settings of the sessions that write the corner models, which must read every gate as sign-off does.
VIEW_TIMER_TCL := tools/view_timer.tcl

# LAYOUT STAGE
# run_flow(script, log, environment): one laypnr session on a flow script. Assignments in the environment
# argument come last, so they override the defaults.
define run_flow
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC) FUNC_SDC=$(SDC) $(3) \
	$(PNR) -exit -threads $(THREADS) $(1) 2>&1 | tee $(2)
endef

# run_stage(stage, environment): flow/STAGE.tcl, with its log beside its database
define run_stage
$(call run_flow,flow/$(1).tcl,$(BUILD_DIR)/$(1)/$(1).log,$(2))
endef

# SYNTHESIS
# The netlist, the reports and the equivalence job all come from one gatesyn run of tools/synth.tcl.
SYNTH_OPTIONS = top=$(TOP) $(SYNTH_VERSION)

# synthesize(folder, RTL files)
define synthesize
	@test -n "$(2)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(1)/equiv $(1)/reports
	TOP=$(TOP) THREADS=$(THREADS) SYNTH_DIR=$(1) SDC=$(SDC) RTL_FILES="$(2)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(1)/synth.log
	@test -s $@
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# of the job, with the netlist and the reference one folder below.
$(SYNTH_DIR)/equiv/equivalent: $(SYNTH_NETLIST)
	rm -f $@
	cd $(realpath $(SYNTH_DIR)/equiv) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	touch $@

# PLACED EQUIVALENCE
# The last netlist of the placement flow against the RTL, in functional mode. scan_en is held low, and the scan
# outputs, which the RTL ties low, are taken off the reference and off a copy of the netlist. The hints are the
# inner stages of the synthesis run that the layout started from.
EQUIV_LIBRARIES = $(foreach flavour,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
NETLIST_INPUTS := scripts/write_netlist.tcl flow/settings.tcl flow/procs.tcl

$(PLACED_EQUIV_DIR)/in/$(TOP).v: $(BUILD_DIR)/$(PLACED_STAGE)/$(TOP).odb $(NETLIST_INPUTS)
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) NETLIST_STAGE=$(PLACED_STAGE) NETLIST_OUT=$(PLACED_EQUIV_DIR)/netlist/$(TOP).v \
	DROP_PORTS=scan_out DROP_PORTS_OUT=$@ \
	$(PNR) -exit -threads $(THREADS) scripts/write_netlist.tcl 2>&1 | tee $(PLACED_EQUIV_DIR)/netlist.log
	@test -s $@

$(PLACED_EQUIV_DIR)/in/reference.v: design.json $(RTL_FILES)
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
	  --remove-port scan_out --findings $(@D)/reference.findings -o $@ $(RTL_FILES) 2>&1 | tee $(PLACED_EQUIV_DIR)/reference.log
	@test -s $@

$(PLACED_EQUIV_DIR)/equivalent: $(PLACED_EQUIV_DIR)/in/$(TOP).v $(PLACED_EQUIV_DIR)/in/reference.v $(SYNTH_NETLIST)
	rm -f $@
	rm -rf $(PLACED_EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/equiv/in/stages $(PLACED_EQUIV_DIR)/in/stages
	libraries=$$(printf "'%s', " $(EQUIV_LIBRARIES)); printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(TOP).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$${libraries%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(PLACED_EQUIV_DIR)/job.yaml
	cd $(realpath $(PLACED_EQUIV_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	touch $@

# SIMULATION
# The kit has behavioural models of its RVT cells only, so a netlist is simulated from a copy in which every
# cell is its RVT twin, which has the same function. The models are read where the kit keeps them.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
SIM_OPTIONS := --timescale 1ns/1ps -nospecify
# rvt_copy(netlist, copy)
define rvt_copy
	sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)
endef

# SCAN SHIFT SIMULATION
# A pattern through all 16 chains of a stitched netlist, with the chain lengths from the stitching record and
# their polarity from the netlist. SCAN_NETLIST may name another netlist of the same stitching.
SCAN_NETLIST ?= $(SCAN_SIM_DIR)/$(SCAN_STAGE)/$(TOP).v

$(SCAN_SIM_DIR)/$(SCAN_STAGE)/$(TOP).v: $(BUILD_DIR)/$(SCAN_STAGE)/$(TOP).odb $(NETLIST_INPUTS)
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) NETLIST_STAGE=$(SCAN_STAGE) NETLIST_OUT=$@ \
	$(PNR) -exit -threads $(THREADS) scripts/write_netlist.tcl 2>&1 | tee $(@D)/netlist.log
	@test -s $@

$(SCAN_SIM_DIR)/passed: $(SCAN_NETLIST) $(BUILD_DIR)/scan_stitch/chains.tsv scripts/scan_shift_sim.py tests/scan_shift_tb.sv FORCE
	rm -f $@
	@mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD_DIR)/scan_stitch/chains.tsv \
	  --models $(CELL_MODELS) --out $(SCAN_SIM_DIR)/chains.svh
	$(call rvt_copy,$(SCAN_NETLIST),$(SCAN_SIM_DIR)/netlist_rvt.v)
	$(SIM) sim $(SIM_OPTIONS) --top scan_shift_tb +incdir+$(SCAN_SIM_DIR) $(addprefix -v ,$(CELL_MODEL_FILES)) \
	  tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv $(SCAN_SIM_DIR)/netlist_rvt.v tests/scan_shift_tb.sv 2>&1 \
	  | tee $(SCAN_SIM_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_SIM_DIR)/scan_shift.log
	touch $@

# FOUR-STATE RESET CHECK
# The RTL and the synthesized netlist, each with the SRAM model.
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

$(XCHECK_DIR)/passed: $(XCHECK_RTL) $(XCHECK_NETLIST) tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv \
  tests/reset_xcheck_tb.sv tests/block_ports.svh FORCE
	rm -f $@
	@mkdir -p $(XCHECK_DIR)
	$(SIM) sim $(SIM_OPTIONS) --top reset_xcheck_tb -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv $(XCHECK_RTL) tests/reset_xcheck_tb.sv 2>&1 | tee $(XCHECK_DIR)/rtl.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log
	$(call rvt_copy,$(XCHECK_NETLIST),$(XCHECK_DIR)/netlist_rvt.v)
	$(SIM) sim $(SIM_OPTIONS) --top reset_xcheck_tb $(addprefix -v ,$(CELL_MODEL_FILES)) \
	  tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv $(XCHECK_DIR)/netlist_rvt.v tests/reset_xcheck_tb.sv 2>&1 \
	  | tee $(XCHECK_DIR)/netlist.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log
	touch $@

# WORD INDEX CHECK
# Every run of design.json's bench with tests/word_index_check.sv bound into the ingest, which sign-off's bench may
# not hold. The RTL is simulated from a copy in the build folder, to which WORD_INDEX_RTL_PATCH applies a patch
# (tests/cases/word_index/mutant_91.patch, for example). A run passes only with BENCH PASS, no error and the
# checker's closing line with at least one idle cycle checked, so a bind that finds no ingest fails. The flat
# netlists have no nse_ingest to bind to, and the equivalence runs hold their registers equal to the RTL's.
WORD_INDEX_DIR := build/word_index/check
WORD_INDEX_RTL_PATCH ?=
WORD_INDEX_PERIOD_NS := 0.833
WORD_INDEX_BENCH = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
WORD_INDEX_SOURCES = tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv $(addprefix $(WORD_INDEX_DIR)/source/,$(RTL_FILES)) \
  $(filter-out tb/nse_sram_access_pkg.sv,$(WORD_INDEX_BENCH)) tests/word_index_check.sv

.PHONY: word-index-check

word-index-check: design.json $(RTL_FILES) $(WORD_INDEX_BENCH) tb/fakeram_256x128.sv tests/word_index_check.sv \
  $(WORD_INDEX_RTL_PATCH)
	@rm -rf $(WORD_INDEX_DIR)
	@mkdir -p $(WORD_INDEX_DIR)/logs
	@for file in $(RTL_FILES); do install -D -m 644 $$file $(WORD_INDEX_DIR)/source/$$file; done
	@if [[ -n "$(WORD_INDEX_RTL_PATCH)" ]]; then \
	  patch -p1 --batch --forward --fuzz=0 -d $(WORD_INDEX_DIR)/source -i $(abspath $(WORD_INDEX_RTL_PATCH)) \
	    > $(WORD_INDEX_DIR)/patch.log 2>&1 \
	  || { cat $(WORD_INDEX_DIR)/patch.log; echo "WORD INDEX FAIL: $(WORD_INDEX_RTL_PATCH) does not apply"; exit 1; }; \
	fi
	@python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' \
	  > $(WORD_INDEX_DIR)/plusargs.txt
	@start=$$(date +%s); runs=0; failed=(); cycles=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	  log=$(WORD_INDEX_DIR)/logs/$$name.log; \
	  runs=$$((runs + 1)); \
	  status=0; \
	  timeout 600 $(SIM) sim $(SIM_OPTIONS) --top hawthorn_nse_tb -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(WORD_INDEX_SOURCES) $$plusargs +period_ns=$(WORD_INDEX_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  checked=$$(sed -n 's/^WORD INDEX CHECKED: \([0-9]*\) .*/\1/p' $$log); \
	  if [[ $$status = 0 && $${checked:-0} -gt 0 ]] && grep -q '^BENCH PASS$$' $$log \
	     && ! grep -q -E 'BENCH FAIL|WORD INDEX FAIL|^ERROR|: error:|%Error' $$log; then \
	    cycles=$$((cycles + checked)); \
	  else \
	    [[ $${#failed[@]} -gt 0 ]] || { echo "$$name: exit $$status, $${checked:-no} idle cycles checked"; \
	      grep -m 3 -E 'FAIL|^ERROR|: error:|%Error|bind' $$log || true; }; \
	    failed+=($$name); \
	  fi; \
	done < $(WORD_INDEX_DIR)/plusargs.txt; \
	source="RTL$(if $(WORD_INDEX_RTL_PATCH), with $(WORD_INDEX_RTL_PATCH))"; \
	seconds=$$(( $$(date +%s) - start )); \
	if [[ $$runs -gt 0 && $${#failed[@]} = 0 ]]; then \
	  echo "WORD INDEX PASS: $$runs runs on the $$source, $$cycles idle cycles checked, $$seconds s" \
	    | tee $(WORD_INDEX_DIR)/result.txt; \
	else \
	  echo "WORD INDEX FAIL: $${#failed[@]} of $$runs runs on the $$source ($${failed[*]}), $$seconds s" \
	    | tee $(WORD_INDEX_DIR)/result.txt; \
	  exit 1; \
	fi

# DIRECTED RTL CHECKS
# A directed bench of the project on a copy of the RTL, to which a patch may be applied first. The RTL's assertions
# are on, and the bench cannot see them, so the simulator's exit status decides together with the bench's closing
# line.
# directed_check(folder, bench top, bench file, patch, closing words)
define directed_check
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(RTL_FILES); do install -D -m 644 $$file $(1)/source/$$file; done
	@if [[ -n "$(4)" ]]; then \
	  patch -p1 --batch --forward --fuzz=0 -d $(1)/source -i $(abspath $(4)) > $(1)/patch.log 2>&1 \
	  || { cat $(1)/patch.log; echo "$(5) FAIL: $(4) does not apply"; exit 1; }; \
	fi
	@status=0; \
	timeout 300 $(SIM) sim $(SIM_OPTIONS) --top $(2) -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv $(addprefix $(1)/source/,$(RTL_FILES)) $(3) \
	  > $(1)/run.log 2>&1 || status=$$?; \
	failed=$$(grep -c 'ProcAssertFail' $(1)/run.log || true); \
	grep -A1 'ProcAssertFail' $(1)/run.log | grep -o 'Scope: .*' | sort | uniq -c || true; \
	source="RTL$(if $(4), with $(4))"; \
	closing=$$(grep '^$(5) PASS' $(1)/run.log | tail -n 1 || true); \
	if [[ $$status = 0 && $$failed = 0 && -n "$$closing" ]] && ! grep -q -E '$(5) FAIL|^ERROR|%Error' $(1)/run.log; then \
	  echo "$${closing} on the $$source" | tee $(1)/result.txt; \
	else \
	  grep -m 3 -E '$(5) FAIL|^ERROR|%Error' $(1)/run.log || true; \
	  echo "$(5) FAIL: exit $$status, $$failed failed assertions on the $$source" | tee $(1)/result.txt; \
	  exit 1; \
	fi
endef

.PHONY: reset-handshake output-full

# tests/reset_handshake_tb.sv: resets in full traffic, whose RTL assertions fail a transfer on either stream at an
# edge at which the unit behind the port takes its reset values (tests/cases/reset_handshake/shared_reset.patch
# restores the reset tree of release 2.3).
RESET_HANDSHAKE_RTL_PATCH ?=

reset-handshake: design.json $(RTL_FILES) tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv tests/reset_handshake_tb.sv tests/block_ports.svh \
  $(RESET_HANDSHAKE_RTL_PATCH)
	$(call directed_check,build/reset_handshake,reset_handshake_tb,tests/reset_handshake_tb.sv,$(RESET_HANDSHAKE_RTL_PATCH),RESET HANDSHAKE)

# tests/output_full_tb.sv: the output buffer full, with the oldest waiting tone's status unread and the solver
# stalled on the tone for the same entry (tests/cases/output_full/mutant_30.patch is sign-off's surviving mutant).
OUTPUT_FULL_RTL_PATCH ?=

output-full: design.json $(RTL_FILES) tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv tests/output_full_tb.sv tests/block_ports.svh \
  $(OUTPUT_FULL_RTL_PATCH)
	$(call directed_check,build/output_full,output_full_tb,tests/output_full_tb.sv,$(OUTPUT_FULL_RTL_PATCH),OUTPUT FULL)

# SCAN OUTPUT TIE
# tests/scan_tie_tb.sv: scan_out low at every falling edge in traffic, reset and shift, on a copy of the RTL and then
# on the synthesized netlist, neither of which is stitched yet. The stitched netlists drive scan_out from the last
# flop of each chain, which the scan shift simulation checks. With a patch (tests/cases/scan_tie/scan_out_high.patch
# drives one bit high) only the patched RTL runs. SCAN_TIE_NETLIST runs another unstitched netlist.
SCAN_TIE_DIR := build/scan_tie
SCAN_TIE_RTL_PATCH ?=
SCAN_TIE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: scan-tie

scan-tie: design.json $(RTL_FILES) $(if $(SCAN_TIE_RTL_PATCH),,$(SCAN_TIE_NETLIST)) tb/nse_sram_access_pkg.sv \
  tb/fakeram_256x128.sv tests/scan_tie_tb.sv tests/block_ports.svh $(SCAN_TIE_RTL_PATCH)
	$(call directed_check,$(SCAN_TIE_DIR),scan_tie_tb,tests/scan_tie_tb.sv,$(SCAN_TIE_RTL_PATCH),SCAN TIE)
ifeq ($(SCAN_TIE_RTL_PATCH),)
	$(call rvt_copy,$(SCAN_TIE_NETLIST),$(SCAN_TIE_DIR)/netlist_rvt.v)
	@status=0; \
	timeout 600 $(SIM) sim $(SIM_OPTIONS) --top scan_tie_tb $(addprefix -v ,$(CELL_MODEL_FILES)) \
	  tb/nse_sram_access_pkg.sv tb/fakeram_256x128.sv $(SCAN_TIE_DIR)/netlist_rvt.v tests/scan_tie_tb.sv \
	  > $(SCAN_TIE_DIR)/netlist.log 2>&1 || status=$$?; \
	closing=$$(grep '^SCAN TIE PASS' $(SCAN_TIE_DIR)/netlist.log | tail -n 1 || true); \
	if [[ $$status = 0 && -n "$$closing" ]] && ! grep -q -E 'SCAN TIE FAIL|^ERROR|%Error' $(SCAN_TIE_DIR)/netlist.log; then \
	  echo "$${closing} on the synthesized netlist" | tee -a $(SCAN_TIE_DIR)/result.txt; \
	else \
	  grep -m 3 -E 'SCAN TIE FAIL|^ERROR|%Error' $(SCAN_TIE_DIR)/netlist.log || true; \
	  echo "SCAN TIE FAIL: exit $$status on the synthesized netlist" | tee -a $(SCAN_TIE_DIR)/result.txt; \
	  exit 1; \
	fi
endif
