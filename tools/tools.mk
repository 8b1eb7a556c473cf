# Synthesis and equivalence rules, included by the top Makefile

PNR ?= laypnr
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null | tail -n 1)

IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ANTENNA_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ANTENNA_LIBS := $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(ANTENNA_MACROS),$(IHP_SRAMS)/lib/$(macro)_slow_1p08V_125C.lib)

# One synthesis run: level, kit, folder, constraints, sources
define synthesize
	mkdir -p $3
	rm -f $3/synth.v
	gatesyn tools/synth.tcl $1 $2 $3 $(THREADS) $4 $5 2>&1 | tee $3/synth.log
	test -s $3/synth.v
	cat $3/counts.txt
endef

# Partition
$(BUILD)/synth/ginan_antenna/inputs.sha256: FORCE
	@$(STAMP) $@ --word "$(SYNTH_VERSION)" $(RTL_IHP) constraints/ginan_antenna_func.sdc tools/synth.tcl

$(BUILD)/synth/ginan_antenna/synth.v: $(BUILD)/synth/ginan_antenna/inputs.sha256
	$(call synthesize,ginan_antenna,ihp,$(@D),constraints/ginan_antenna_func.sdc,$(RTL_IHP))

# Top, with the partition as a hardened block
$(BUILD)/synth/ginan_prd/inputs.sha256: FORCE
	@$(STAMP) $@ --word "$(SYNTH_VERSION)" $(RTL_IHP) constraints/ginan_prd_func.sdc tools/synth.tcl

$(BUILD)/synth/ginan_prd/synth.v: $(BUILD)/synth/ginan_prd/inputs.sha256
	$(call synthesize,ginan_prd,ihp,$(@D),constraints/ginan_prd_func.sdc,$(RTL_IHP))

# sky130 reference, flat
$(BUILD)/synth/sky130/inputs.sha256: FORCE
	@$(STAMP) $@ --word "$(SYNTH_VERSION)" $(RTL_SKY130) constraints/ginan_prd_sky130.sdc tools/synth.tcl

$(BUILD)/synth/sky130/synth.v: $(BUILD)/synth/sky130/inputs.sha256
	$(call synthesize,ginan_prd,sky130,$(@D),constraints/ginan_prd_sky130.sdc,$(RTL_SKY130))

# Partition netlist against its RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs in
# in/. The scan outputs are taken off both sides, since stitched chains are proved by the scan simulation instead.
EQCHECK_NETLIST ?= $(BUILD)/synth/ginan_antenna/synth.v
EQCHECK_STAGES ?= $(BUILD)/synth/ginan_antenna/stages

$(BUILD)/equivalence/ginan_antenna/inputs.sha256: FORCE $(EQCHECK_NETLIST)
	@$(STAMP) $@ --word "$(SYNTH_VERSION)" --word "$(EQCHECK_VERSION)" \
	    $(RTL_IHP) $(EQCHECK_NETLIST) $(EQCHECK_STAGES) tools/eqcheck/ginan_antenna.yaml scripts/remove_ports.py

$(BUILD)/equivalence/ginan_antenna/equivalent: $(BUILD)/equivalence/ginan_antenna/inputs.sha256
	rm -f $@
	work=$$(realpath -m $(@D)); \
	rm -rf $$work/in; \
	mkdir -p $$work/in; \
	$(PYTHON) scripts/remove_ports.py --top ginan_antenna scan_out $(EQCHECK_NETLIST) $$work/in/net.v; \
	cp -r $(EQCHECK_STAGES) $$work/in/stages; \
	gatesyn ref --top ginan_antenna $(addprefix --lib ,$(ANTENNA_LIBS)) --remove-port scan_out \
	    --findings $$work/in/ref.found -o $$work/in/ref.v $(RTL_IHP); \
	sed -e 's|@CELLS@|$(IHP_CELLS)|g' -e 's|@SRAMS@|$(IHP_SRAMS)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    tools/eqcheck/ginan_antenna.yaml > $$work/job.yaml; \
	cd $$work && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

# The partition's placed netlist, with scan stitched and repairs in, against its RTL
.PHONY: equivalence-placed
equivalence-placed: build/flow/ginan_antenna/2_place.odb
	$(MAKE) --no-print-directory equivalence-antenna EQCHECK_NETLIST=build/flow/ginan_antenna/2_place.v

# The project's own simulations of the routed netlists
include tools/checks_sim.mk
include tools/checks_gate.mk

# Trials of the timing model writer
include tools/writer_trials.mk
