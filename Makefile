# Afyon-CABAC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# Run the stages of one kind one after another, each with all threads
.NOTPARALLEL: synth eq

include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps
LANE_LEVEL := cabac_lane
TOP_LEVEL := afyon_cabac
RTL := $(sort $(wildcard rtl/*.v))

# Content stamps
#
# $(call stamp,NAME,FILES,TEXT) gives the path of a stamp file that holds a
# sum over the names and contents of FILES and over TEXT. The file is only
# rewritten when that sum changes, so a stage that depends on it reruns when
# its inputs change in content, and new dates on a fresh checkout rerun
# nothing. Missing files count into the sum as missing.
stamp = $(shell mkdir -p $(STAMPS) && \
    sum=$$( { printf '%s\n' '$(strip $(3))'; sha256sum $(sort $(2)) 2>&1; } | sha256sum | cut -c1-64 ) && \
    if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $(STAMPS)/$(1); fi && \
    echo $(STAMPS)/$(1))

-include flow/flow.mk

# Lane synthesis
LANE_NETLIST := $(BUILD)/$(LANE_LEVEL)/synth/$(LANE_LEVEL).v
LANE_SYNTH_STAMP := $(call stamp,$(LANE_LEVEL).synth,$(RTL) constraints/$(LANE_LEVEL).func.sdc tools/synth.tcl,$(SYNTH) $(SYNTH_VERSION))

$(LANE_NETLIST): $(LANE_SYNTH_STAMP)
	@echo "synth: $(LANE_LEVEL)"
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(LANE_LEVEL) $(@D) $(THREADS) 2>&1 | tee $(@D)/synth.log

# Top synthesis
# The top is synthesized against the lane's slow timing view, which the lane's
# layout writes, so the lane is placed before the top is synthesized.
LANE_VIEW := $(BUILD)/$(LANE_LEVEL)/abstract/$(LANE_LEVEL)_SS.lib
TOP_NETLIST := $(BUILD)/$(TOP_LEVEL)/synth/$(TOP_LEVEL).v
TOP_SYNTH_STAMP := $(call stamp,$(TOP_LEVEL).synth,$(RTL) constraints/$(TOP_LEVEL).func.sdc tools/synth.tcl,$(SYNTH) $(SYNTH_VERSION))

# Stamps hold committed files only. A built file such as the lane's view is
# summed when make reads this file, which on a clean checkout is before it
# exists, so the next make call would see a new sum and build again. Built
# inputs are plain prerequisites instead. The abstract step writes the view
# a moment before the LEF, so the netlist follows the LEF's date.
$(TOP_NETLIST): $(TOP_SYNTH_STAMP) $(BUILD)/$(LANE_LEVEL)/abstract/$(LANE_LEVEL).lef
	@echo "synth: $(TOP_LEVEL)"
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(TOP_LEVEL) $(@D) $(THREADS) $(LANE_VIEW) 2>&1 | tee $(@D)/synth.log

# Equivalence
# Each level proves its latest netlist against the RTL. The flow include may
# point these at the stitched or routed netlist.
LANE_EQ_NETLIST ?= $(LANE_NETLIST)
TOP_EQ_NETLIST ?= $(TOP_NETLIST)
LANE_EQ_STAMP := $(call stamp,$(LANE_LEVEL).eq,$(RTL) tools/eq.sh,$(EQUIV) $(EQUIV_VERSION) $(LANE_EQ_NETLIST))
TOP_EQ_STAMP := $(call stamp,$(TOP_LEVEL).eq,$(RTL) tools/eq.sh,$(EQUIV) $(EQUIV_VERSION) $(TOP_EQ_NETLIST))

$(BUILD)/$(LANE_LEVEL)/eq/passed: $(LANE_EQ_STAMP) $(LANE_EQ_NETLIST)
	@echo "eq: $(LANE_LEVEL)"
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    bash tools/eq.sh $(LANE_LEVEL) $(LANE_EQ_NETLIST) $(@D) $(BUILD)/$(LANE_LEVEL)/synth/hints
	touch $@

$(BUILD)/$(TOP_LEVEL)/eq/passed: $(TOP_EQ_STAMP) $(TOP_EQ_NETLIST)
	@echo "eq: $(TOP_LEVEL)"
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    bash tools/eq.sh $(TOP_LEVEL) $(TOP_EQ_NETLIST) $(@D) $(BUILD)/$(TOP_LEVEL)/synth/hints
	touch $@

# The refit proves its netlist against the RTL and against the base's
REFIT_BUILD := $(BUILD)/$(TOP_LEVEL)_refit
REFIT_EQ_NETLIST ?= $(REFIT_BUILD)/final/$(TOP_LEVEL).v
REFIT_EQ_STAMP := $(call stamp,$(TOP_LEVEL)_refit.eq,$(RTL) tools/eq.sh,$(EQUIV) $(EQUIV_VERSION) $(REFIT_EQ_NETLIST))

$(REFIT_BUILD)/eq/passed: $(REFIT_EQ_STAMP) $(REFIT_EQ_NETLIST)
	@echo "eq: $(TOP_LEVEL) refit against the RTL"
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    bash tools/eq.sh $(TOP_LEVEL) $(REFIT_EQ_NETLIST) $(@D) $(BUILD)/$(TOP_LEVEL)/synth/hints
	touch $@

$(REFIT_BUILD)/eq_base/passed: $(REFIT_EQ_STAMP) $(REFIT_EQ_NETLIST) $(TOP_EQ_NETLIST)
	@echo "eq: $(TOP_LEVEL) refit against the base netlist"
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) EQ_REFERENCE_NETLIST=$(TOP_EQ_NETLIST) \
	    bash tools/eq.sh $(TOP_LEVEL) $(REFIT_EQ_NETLIST) $(@D)
	touch $@

# Sources of a late change made as an ECO
# A copy of the sources with the patches in eco/ applied, so that the frozen
# RTL, testbench and case files stay as they are and make still rebuilds
# the base. Release 1.2's read-clear change went this way and is in the
# sources since release 1.3, so eco/ holds no patch now, and these targets
# and the ECO stage of the layout are kept as the procedure for the next
# change. No other target runs them.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb model constraints tests/cases
ECO_SRC_STAMP := $(call stamp,eco.src,$(ECO_PATCHES) $(RTL) $(wildcard sim/* tb/* model/*.py constraints/* tests/cases/*),)

$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	@echo "eco: applying $(ECO_PATCHES) to a copy of the sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl sim tb model constraints $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence
ECO_NETLIST := $(BUILD)/eco/synth/$(TOP_LEVEL).v

$(ECO_NETLIST): $(ECO_SRC)/applied $(BUILD)/$(LANE_LEVEL)/abstract/$(LANE_LEVEL).lef
	@echo "synth: $(TOP_LEVEL) with the ECO's RTL"
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(TOP_LEVEL) $(abspath $(@D)) $(THREADS) \
	    $(abspath $(LANE_VIEW)) 2>&1 | tee $(abspath $(@D))/synth.log

# Each ECO revision proves its netlist against the patched RTL, and the
# refit's ECO also against the base's ECO
BASE_ECO_NETLIST := $(BUILD)/$(TOP_LEVEL)_eco/final/$(TOP_LEVEL).v
REFIT_ECO_NETLIST := $(BUILD)/$(TOP_LEVEL)_refit_eco/final/$(TOP_LEVEL).v

$(BUILD)/$(TOP_LEVEL)_eco/eq/passed: $(BASE_ECO_NETLIST) $(ECO_NETLIST)
	@echo "eq: $(TOP_LEVEL) base ECO against the patched RTL"
	cd $(ECO_SRC) && SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    bash $(CURDIR)/tools/eq.sh $(TOP_LEVEL) $(abspath $(BASE_ECO_NETLIST)) $(abspath $(@D)) \
	    $(abspath $(BUILD)/eco/synth/hints)
	touch $@

$(BUILD)/$(TOP_LEVEL)_refit_eco/eq/passed: $(REFIT_ECO_NETLIST) $(ECO_NETLIST)
	@echo "eq: $(TOP_LEVEL) refit ECO against the patched RTL"
	cd $(ECO_SRC) && SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    bash $(CURDIR)/tools/eq.sh $(TOP_LEVEL) $(abspath $(REFIT_ECO_NETLIST)) $(abspath $(@D)) \
	    $(abspath $(BUILD)/eco/synth/hints)
	touch $@

$(BUILD)/$(TOP_LEVEL)_refit_eco/eq_base/passed: $(REFIT_ECO_NETLIST) $(BASE_ECO_NETLIST)
	@echo "eq: $(TOP_LEVEL) refit ECO against the base's ECO netlist"
	cd $(ECO_SRC) && SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    EQ_REFERENCE_NETLIST=$(abspath $(BASE_ECO_NETLIST)) \
	    bash $(CURDIR)/tools/eq.sh $(TOP_LEVEL) $(abspath $(REFIT_ECO_NETLIST)) $(abspath $(@D))
	touch $@

eco-sources: $(ECO_SRC)/applied

# The ECO's testbench on the patched RTL
eco-bench: $(ECO_SRC)/applied
	BENCH_BUILD=$(BUILD)/eco/bench bash tests/run_bench.sh --source $(ECO_SRC)

eco-synth: $(ECO_NETLIST)

eco-eq: $(BUILD)/$(TOP_LEVEL)_eco/eq/passed $(BUILD)/$(TOP_LEVEL)_refit_eco/eq/passed \
	$(BUILD)/$(TOP_LEVEL)_refit_eco/eq_base/passed

# Targets
.PHONY: lane-synth top-synth synth lane-eq top-eq refit-eq eq eco-sources eco-bench eco-synth eco-eq regs-test fourstate fourstate-final scan-shift signoff signoff-lane signoff-top signoff-refit signoff-revisions clean

lane-synth: $(LANE_NETLIST)

top-synth: $(TOP_NETLIST)

synth: lane-synth top-synth

lane-eq: $(BUILD)/$(LANE_LEVEL)/eq/passed

top-eq: $(BUILD)/$(TOP_LEVEL)/eq/passed

refit-eq: $(REFIT_BUILD)/eq/passed $(REFIT_BUILD)/eq_base/passed

eq: lane-eq top-eq refit-eq

# Four-state reset check of the RTL: no control output unknown after reset
fourstate:
	$(SIM_RUN) $(RTL) sim/fakeram_256x128.v sim/ICGx2_ASAP7_75t_L.v tests/fourstate_tb.sv $(SIM_TOP) fourstate_tb

# Unit testbench of the register file's counters, and the mutants that it
# must catch
regs-test:
	SIM_RUN="$(SIM_RUN)" SIM_TOP="$(SIM_TOP)" bash tests/run_regs.sh

# Four-state reset check of the final netlists
fourstate-final: $(BUILD)/$(LANE_LEVEL)/final/$(LANE_LEVEL).v $(BUILD)/$(TOP_LEVEL)/final/$(TOP_LEVEL).v \
		$(REFIT_BUILD)/final/$(TOP_LEVEL).v
	SIM_RUN="$(SIM_GATE_RUN)" SIM_TOP="$(SIM_TOP)" bash tests/fourstate_final.sh
	SIM_RUN="$(SIM_GATE_RUN)" SIM_TOP="$(SIM_TOP)" FOURSTATE_BUILD=$(BUILD)/fourstate_final_refit \
	    bash tests/fourstate_final.sh $(REFIT_BUILD)/final/$(TOP_LEVEL).v

# Scan shift through every chain of the final netlists
scan-shift: $(BUILD)/$(LANE_LEVEL)/final/$(LANE_LEVEL).v $(BUILD)/$(TOP_LEVEL)/final/$(TOP_LEVEL).v \
		$(REFIT_BUILD)/final/$(TOP_LEVEL).v
	SIM_RUN="$(SIM_GATE_RUN)" SIM_TOP="$(SIM_TOP)" bash tests/scan_shift.sh
	SIM_RUN="$(SIM_GATE_RUN)" SIM_TOP="$(SIM_TOP)" bash tests/scan_shift.sh \
	    --build $(BUILD)/scan_shift_refit --top $(REFIT_BUILD)/final/$(TOP_LEVEL).v

# Full sign-off: rebuild both levels to GDS and the hand-off views, run the
# sign-off command on the lane and then on both revisions of the top side by
# side, then the project's own scripts. Every step runs, and the target fails
# if any of them failed.
SIGNOFF_JOBS ?= 7
LANE_SIGNOFF_JOBS ?= 14

# Set SIGNOFF_FLAGS=--release to judge every level at the release bars
SIGNOFF_FLAGS ?=

SIGNOFF_STEPS := signoff-lane signoff-revisions check-final flat-timing scan-shift fourstate regs-test fourstate-final eq check-route

signoff:
	$(MAKE) final views
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-lane:
	signoff run signoff/$(LANE_LEVEL).toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-refit:
	signoff run signoff/$(TOP_LEVEL).toml -D revision=refit -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Both revisions side by side, each on SIGNOFF_JOBS cores
signoff-revisions:
	$(MAKE) -k -j 2 -O signoff-top signoff-refit

# Empty the build folder, which is a link, but keep the link itself
clean:
	rm -rf $(BUILD)/$(LANE_LEVEL) $(BUILD)/$(TOP_LEVEL) $(REFIT_BUILD) $(BUILD)/$(TOP_LEVEL)_eco \
	    $(BUILD)/$(TOP_LEVEL)_refit_eco $(BUILD)/eco $(BUILD)/views $(STAMPS)
