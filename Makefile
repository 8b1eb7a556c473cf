# Ginan-PRD: every target writes below build/ only. Stages rerun when the content of an input changes, not its date.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS ?= 4
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD := build
STAMP := $(PYTHON) scripts/stamp.py
export PYTHONPYCACHEPREFIX := $(abspath $(BUILD))/pycache

# Sources
RTL_PKG := rtl/common/ginan_pkg.sv
RTL_COMMON := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv)))
RTL_UNITS := $(sort $(wildcard rtl/*.sv))
RTL_IHP := $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv)) $(RTL_UNITS)
RTL_SKY130 := $(RTL_COMMON) $(sort $(wildcard rtl/sky130/*.sv)) $(RTL_UNITS)

SKY130_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Top level under the own checks, with its sign-off run and views, and the sky130 cases that they compare. A case
# that is listed must have its folder in tests/cases, or the comparison fails.
CHECK_TOP ?= $(BUILD)/flow/ginan_prd
CHECK_TOP_RUN ?= $(notdir $(CHECK_TOP))
CHECK_TOP_VIEWS ?= $(CHECK_TOP)/views
CHECK_TREE ?= .
CHECK_SKY130 ?= $(BUILD)/synth/sky130/synth.v
CHECK_SKY130_CASES ?= collisions late_error refused_arm start_faults

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

# Netlists or placed layouts that the early sign-off reads; flow/flow.mk may name later ones
EARLY_ANTENNA ?= $(BUILD)/synth/ginan_antenna/synth.v
EARLY_PRD ?= $(BUILD)/synth/ginan_prd/synth.v
FLOW_TARGETS ?= flow-place flow-abstract flow-check

# Simulation models of the kit's cells and SRAMs for the testbench
IHP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(sort $(wildcard tb/models/*.v)) \
                $(foreach macro,1P_256x64 1P_64x64 2P_256x32 1P_256x48,$(IHP_SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
                $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(IHP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_DEFINES := FUNCTIONAL

.PHONY: all model-test cases bench synth-antenna synth-prd synth-sky130 check-mapping equivalence-antenna \
        signoff-lock early-antenna early-prd flow FORCE

all: synth-antenna synth-prd synth-sky130 check-mapping

FORCE:

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/

# Test cases
# The generator runs in a copy of the checkout, so that the committed cases are compared and never rewritten.
cases:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases/tree
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(BUILD)/cases/tree
	cd $(BUILD)/cases/tree && $(PYTHON) tests/cases/generate.py
	git diff --no-index --stat --exit-code tests/cases $(BUILD)/cases/tree/tests/cases

# Testbench, every run of the design description
bench:
	$(PYTHON) scripts/run_bench.py --design designs/ginan_prd.json --build $(BUILD)/bench --threads $(THREADS) \
	    $(addprefix --model ,$(BENCH_MODELS)) $(addprefix --define ,$(BENCH_DEFINES))

# Synthesis
synth-antenna: $(BUILD)/synth/ginan_antenna/synth.v

synth-prd: $(BUILD)/synth/ginan_prd/synth.v

synth-sky130: $(BUILD)/synth/sky130/synth.v

# sky130 reference
check-mapping: $(BUILD)/synth/sky130/synth.v
	$(PYTHON) scripts/check_mapping.py $(addprefix --lib ,$(SKY130_LIBS)) $<

# Equivalence of the partition's netlist with its RTL
equivalence-antenna: $(BUILD)/equivalence/ginan_antenna/equivalent

# Sign-off
signoff-lock:
	signoff lock

early-antenna: $(EARLY_ANTENNA)
	signoff run signoff/ginan_antenna.toml --early $<

# The placed top is judged against the placed partition's views, which CI builds
early-prd: $(EARLY_PRD)
	signoff run signoff/ginan_prd.toml --early $< -D partition_views=build/flow/ginan_antenna

# Layout, from flow/flow.mk
flow: $(FLOW_TARGETS)
	@test -n "$(FLOW_TARGETS)" || { echo "flow/flow.mk names no FLOW_TARGETS"; exit 1; }

# Landing checks, as CI runs them
.PHONY: ci
ci:
	$(PYTHON) scripts/ci.py --threads $(THREADS)

# Sign-off of every level from a clean checkout, the partition first and then the top against its routed views,
# then the hand-off views and the project's own checks, which read the handed SDCs. Each part runs even when an
# earlier one fails.
# The ECO of each level runs a second round on the parasitics of a first sign-off run, so only the second run's
# verdict counts.
.PHONY: signoff signoff-antenna signoff-prd signoff-reference
signoff:
	failed=""; \
	for target in signoff-antenna signoff-prd signoff-reference handoff own-checks; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "make signoff failed:$$failed"; exit 1; }

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the final runs.
SIGNOFF_FLAGS ?=

# A release is the same run with the release bars at both levels, where nothing may be open
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-antenna:
	$(MAKE) flow-eco-antenna
	-signoff run signoff/ginan_antenna.toml -j $(THREADS)
	$(MAKE) eco-parasitics-antenna
	$(MAKE) flow-eco-antenna
	signoff run signoff/ginan_antenna.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-prd:
	$(MAKE) flow-eco-prd
	-signoff run signoff/ginan_prd.toml --only timing,layout -j $(THREADS)
	$(MAKE) eco-parasitics-prd
	$(MAKE) flow-eco-prd
	signoff run signoff/ginan_prd.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-reference: check-mapping

# The project's own checks of the routed levels, the handed SDCs and the RTL's root clock gates, and each one's run
# on a bad input, which must fail. Every check runs even when an earlier one fails, and the target fails if any did.
OWN_CHECKS := flow-check check-mapping check-scan check-reset check-flat-timing check-gated-flops check-current-density \
              check-idle-power power-breakdown check-sky130 check-root-gates check-supply-pins check-handoff-sdc \
              check-views check-spares check-floorplan
OWN_CHECKS_BAD := flow-check-bad flow-constraints-bad check-scan-bad check-reset-bad check-flat-timing-bad \
                  check-gated-flops-bad check-current-density-bad check-idle-power-bad power-breakdown-bad \
                  check-sky130-bad check-root-gates-bad check-supply-pins-bad check-handoff-sdc-bad check-views-bad \
                  check-spares-bad handoff-manifest-bad

.PHONY: own-checks
own-checks:
	failed=""; \
	for target in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "own checks of $(CHECK_TOP) failed:$$failed"; exit 1; }; \
	echo "own checks of $(CHECK_TOP) passed: $(OWN_CHECKS) $(OWN_CHECKS_BAD)"
