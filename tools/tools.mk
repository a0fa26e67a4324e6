# COMMANDS
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

# Versions go into every stamp, so a new tool reruns the stages that it runs.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# LAYOUT STAGE
# run_stage(stage): one laypnr session on flow/STAGE.tcl, with its log beside its database
define run_stage
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC) FUNC_SDC=$(SDC) \
	$(PNR) -exit -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/$(1)/$(1).log
endef

# SYNTHESIS
# The netlist, the reports and the equivalence job all come from one gatesyn run of tools/synth.tcl.
SYNTH_OPTIONS = top=$(TOP) lanes=$(LANES) $(SYNTH_VERSION)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/equiv $(SYNTH_DIR)/reports
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) SDC=$(SDC) RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# of the job, with the netlist and the reference one folder below.
$(SYNTH_DIR)/equiv/equivalent: $(SYNTH_NETLIST)
	rm -f $@
	cd $(realpath $(SYNTH_DIR)/equiv) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	touch $@
