# Gate-level checks: idle against full-load power of the routed IHP netlist, and the sky130 reference netlist
# against the routed IHP netlist on one occasion. Run with -j 3, so that the simulations and the power runs of the
# levels go side by side.
#
# The netlists run in poppy's compiled mode (poppy verilate). Verilator itself skips the specify blocks of the IHP
# cell models, which drive the flops' delayed clock and data, so its flops never switch.

BUILD ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
STAMP ?= $(PYTHON) scripts/stamp.py
OPENROAD ?= openroad

GATE := $(BUILD)/checks/gate
BREAKDOWN := $(BUILD)/checks/power_breakdown
GATE_SIM := poppy verilate
GATE_SIM_VERSION := $(shell poppy --version 2>/dev/null)
GATE_SIM_OPTIONS := --timing -Wno-fatal --timescale 1ns/1ps -j 1
# A run that does not end within this many seconds fails.
GATE_TIMEOUT ?= 3600

# Build products under test, copied before use because other runs may rewrite them. Testbench files and cases come
# from the tree that the top was built from.
GATE_TOP ?= $(CHECK_TOP)
GATE_PARTITION ?= build/flow/ginan_antenna
GATE_SKY130_NETLIST ?= $(CHECK_SKY130)
GATE_TREE ?= $(CHECK_TREE)
GATE_CASES ?= $(CHECK_SKY130_CASES)
GATE_CASES_DIR = $(GATE_TREE)/tests/cases

# Kit views and models
GATE_IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_SKY130 := $(PDK_ROOT)/sky130A/libs.ref
GATE_CORNER := typ_1p20V_25C
GATE_VIEW := typ
GATE_PARTITION_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GATE_TOP_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist
GATE_IHP_MODELS := $(GATE_IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATE_IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(foreach sram,$(GATE_PARTITION_SRAMS) $(GATE_TOP_SRAMS),$(GATE_IHP)/sg13g2_sram/verilog/$(sram).v) \
                   $(GATE_IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(GATE_IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_SKY130_MODELS := $(GATE_SKY130)/sky130_fd_sc_hd/verilog/primitives.v \
                      $(GATE_SKY130)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
GATE_SKY130_SRAM := $(GATE_SKY130)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: check-idle-power check-idle-power-bad check-sky130 check-sky130-bad

# Copies of the routed IHP levels and the sky130 netlist: folder, top
gate_ihp_sources = $(2)/final.v $(2)/final.spef $(GATE_PARTITION)/final.v $(GATE_PARTITION)/final.spef \
                   $(GATE_PARTITION)/routed/ginan_antenna.lef $(GATE_PARTITION)/routed/ginan_antenna_$(GATE_VIEW).lib
define gate_ihp_copy
$(GATE)/$(1)/inputs.sha256: FORCE
	@$$(STAMP) $$@ $(call gate_ihp_sources,$(1),$(2))

$(GATE)/$(1)/copied: $(GATE)/$(1)/inputs.sha256
	rm -f $$@
	cp $(2)/final.v $$(@D)/ginan_prd.v
	cp $(2)/final.spef $$(@D)/ginan_prd.spef
	cp $(GATE_PARTITION)/final.v $$(@D)/ginan_antenna.v
	cp $(GATE_PARTITION)/final.spef $$(@D)/ginan_antenna.spef
	cp $(GATE_PARTITION)/routed/ginan_antenna.lef $$(@D)/ginan_antenna.lef
	cp $(GATE_PARTITION)/routed/ginan_antenna_$(GATE_VIEW).lib $$(@D)/ginan_antenna_$(GATE_VIEW).lib
	cd $$(@D) && sha256sum ginan_prd.v ginan_prd.spef ginan_antenna.v ginan_antenna.spef ginan_antenna.lef \
	    ginan_antenna_$(GATE_VIEW).lib > SHA256SUMS
	printf '%s\n' $(call gate_ihp_sources,$(1),$(2)) > $$(@D)/SOURCES
	touch $$@
endef

$(eval $(call gate_ihp_copy,ihp,$(GATE_TOP)))

$(GATE)/sky130/inputs.sha256: FORCE
	@$(STAMP) $@ $(GATE_SKY130_NETLIST) $(GATE_SKY130_SRAM)

# The SRAM model prints every access unless VERBOSE is 0, so the run gets a copy with that one change.
$(GATE)/sky130/copied: $(GATE)/sky130/inputs.sha256
	rm -f $@
	cp $(GATE_SKY130_NETLIST) $(@D)/ginan_prd.v
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(GATE_SKY130_SRAM) > $(@D)/sram_quiet.v
	grep -q 'parameter VERBOSE = 0 ;' $(@D)/sram_quiet.v
	sed 's/^module ginan_prd\b/module ginan_prd_faulty/' $(@D)/ginan_prd.v > $(@D)/ginan_prd_faulty.v
	test "$$(grep -c '^module ginan_prd_faulty\b' $(@D)/ginan_prd_faulty.v)" = 1
	cd $(@D) && sha256sum ginan_prd.v > SHA256SUMS
	printf '%s\n' $(GATE_SKY130_NETLIST) > $(@D)/SOURCES
	touch $@

# Idle and full-load activity
# The testbench's idle run streams three symbols with nothing armed, and the window takes the last two. In the
# workload run the partitions work on repetition k during symbol k + 1, so symbols 2 to 5 are at full load. The
# runs start in the project's root, below which the testbench reads its cases.
GATE_ACTIVITY_SOURCES = $(addprefix $(GATE_TREE)/,rtl/common/ginan_pkg.sv tb/ginan_prd_tb.sv tb/gate/activity_bench.sv)
GATE_WINDOW_idle := +activity_symbol=1 +activity_symbols=2
GATE_WINDOW_workload := +activity_symbol=2 +activity_symbols=4
GATE_SCOPE := TOP/activity_bench/bench/dut

$(GATE)/activity/sources.sha256: FORCE
	@$(STAMP) $@ --word "$(GATE_SIM_VERSION)" $(GATE_ACTIVITY_SOURCES) $(GATE_TREE)/tb/gate/activity_main.cpp \
	    $(GATE_IHP_MODELS) $(GATE_CASES_DIR)/idle $(GATE_CASES_DIR)/workload

$(GATE)/activity/obj/Vactivity_bench: $(GATE)/activity/sources.sha256 $(GATE)/ihp/copied
	rm -rf $(@D)
	$(GATE_SIM) --cc --exe --build $(GATE_SIM_OPTIONS) --trace-saif --trace-underscore --top-module activity_bench \
	    +define+FUNCTIONAL -Mdir $(@D) $(GATE_IHP_MODELS) $(GATE)/ihp/ginan_prd.v $(GATE)/ihp/ginan_antenna.v \
	    $(GATE_ACTIVITY_SOURCES) $(abspath $(GATE_TREE)/tb/gate/activity_main.cpp) > $(GATE)/activity/build.log 2>&1 \
	    || { tail -n 40 $(GATE)/activity/build.log; exit 1; }

$(GATE)/activity/%.saif: $(GATE)/activity/obj/Vactivity_bench
	rm -f $@
	timeout $(GATE_TIMEOUT) $(abspath $<) +test=$* $(GATE_WINDOW_$*) +activity_file=$(abspath $@) \
	    +activity_scope=$(subst /,.,$(GATE_SCOPE)) > $(abspath $(@D))/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	grep 'activity window' $(@D)/$*.log
	grep -qx 'BENCH PASS' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; exit 1; }
	test -s $@

# Power reports
# Each partition instance is reported from the partition's own netlist and parasitics, with the activity of that
# instance. At the top the partitions and the list SRAMs fall in the macro group, which the check leaves out.
GATE_INSTANCES := u_antenna0 u_antenna1 u_antenna2 u_antenna3
GATE_BLOCKS := ginan_prd $(GATE_INSTANCES)
GATE_LEFS_partition := $(GATE_IHP)/sg13g2_stdcell/lef/sg13g2_tech.lef $(GATE_IHP)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                       $(foreach sram,$(GATE_PARTITION_SRAMS),$(GATE_IHP)/sg13g2_sram/lef/$(sram).lef)
GATE_LIBS_partition := $(GATE_IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_$(GATE_CORNER).lib \
                       $(foreach sram,$(GATE_PARTITION_SRAMS),$(GATE_IHP)/sg13g2_sram/lib/$(sram)_$(GATE_CORNER).lib)
GATE_LEFS_top := $(GATE_IHP)/sg13g2_stdcell/lef/sg13g2_tech.lef $(GATE_IHP)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(GATE_TOP_SRAMS),$(GATE_IHP)/sg13g2_sram/lef/$(sram).lef) $(GATE)/ihp/ginan_antenna.lef
GATE_LIBS_top := $(GATE_IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_$(GATE_CORNER).lib \
                 $(foreach sram,$(GATE_TOP_SRAMS),$(GATE_IHP)/sg13g2_sram/lib/$(sram)_$(GATE_CORNER).lib) \
                 $(GATE)/ihp/ginan_antenna_$(GATE_VIEW).lib

# Session settings of one power run: level, activity file, scope, output stem
gate_module_top := ginan_prd
gate_module_partition := ginan_antenna
gate_power_settings = POWER_LEFS="$(GATE_LEFS_$(1))" POWER_LIBS="$(GATE_LIBS_$(1))" \
	POWER_NETLIST=$(GATE)/ihp/$(gate_module_$(1)).v POWER_SPEF=$(GATE)/ihp/$(gate_module_$(1)).spef \
	POWER_DESIGN=$(gate_module_$(1)) POWER_SDC=constraints/$(gate_module_$(1))_func.sdc \
	POWER_SAIF=$(2) POWER_SCOPE=$(3) POWER_OUT=$(4)

# One report: run, block, level, activity file, scope
define gate_power
$(GATE)/power/$(1)/$(2).json: $(4) scripts/idle_power.tcl constraints/ginan_prd_func.sdc constraints/ginan_antenna_func.sdc \
    $(GATE)/ihp/copied
	mkdir -p $$(@D)
	$(call gate_power_settings,$(3),$(4),$(5),$$(basename $$@)) \
	    $(OPENROAD) -no_init -exit -threads 1 scripts/idle_power.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -n 20 $$(basename $$@).log; exit 1; }
	test -s $$@
endef

# The same session with the power of every instance, for the breakdown
define gate_power_instances
$(BREAKDOWN)/$(1)/$(2).instances.tsv: $(4) scripts/idle_power.tcl scripts/power_instances.tcl \
    constraints/ginan_prd_func.sdc constraints/ginan_antenna_func.sdc $(GATE)/ihp/copied
	mkdir -p $$(@D)
	rm -f $$@
	$(call gate_power_settings,$(3),$(4),$(5),$$(@D)/$(2)) \
	    $(OPENROAD) -no_init -exit -threads 1 scripts/power_instances.tcl > $$(@D)/$(2).log 2>&1 \
	    || { tail -n 20 $$(@D)/$(2).log; exit 1; }
	test -s $$@
endef

# The bad inputs: the full-load activity in place of the idle one, and activity read one level too high
gate_run_saif = $(GATE)/activity/$(if $(filter idle bad_scope,$(1)),idle,workload).saif
gate_run_scope = $(if $(filter bad_scope,$(1)),$(patsubst %/dut,%,$(GATE_SCOPE)),$(GATE_SCOPE))
$(foreach run,idle workload bad_swap bad_scope,\
  $(eval $(call gate_power,$(run),ginan_prd,top,$(call gate_run_saif,$(run)),$(call gate_run_scope,$(run))))\
  $(foreach instance,$(GATE_INSTANCES),\
    $(eval $(call gate_power,$(run),$(instance),partition,$(call gate_run_saif,$(run)),$(call gate_run_scope,$(run))/$(instance)))))
$(foreach run,idle workload,\
  $(eval $(call gate_power_instances,$(run),ginan_prd,top,$(call gate_run_saif,$(run)),$(GATE_SCOPE)))\
  $(foreach instance,$(GATE_INSTANCES),\
    $(eval $(call gate_power_instances,$(run),$(instance),partition,$(call gate_run_saif,$(run)),$(GATE_SCOPE)/$(instance)))))

gate_reports = $(foreach block,$(GATE_BLOCKS),$(GATE)/power/$(1)/$(block).json)
GATE_MAX_IDLE_MW := 10.0
gate_compare_power = $(PYTHON) scripts/idle_power.py --idle $(GATE)/power/$(1) --workload $(GATE)/power/workload \
                     $(addprefix --block ,$(GATE_BLOCKS)) --max-idle-mw $(GATE_MAX_IDLE_MW) \
                     --summary $(GATE)/power/$(1).summary

check-idle-power: $(call gate_reports,idle) $(call gate_reports,workload)
	$(call gate_compare_power,idle)

# A third bad input pairs the top's full-load reports with the partitions' idle ones, as a top whose gates never
# close would look. Its share of full load stays under the limit, so only the bar in mW may fail it.
check-idle-power-bad: $(call gate_reports,bad_swap) $(call gate_reports,bad_scope) $(call gate_reports,workload) \
                      $(call gate_reports,idle)
	for run in bad_swap bad_scope; do \
	    if $(call gate_compare_power,$$run); then echo "the check passed the bad input $$run"; exit 1; fi; \
	done
	rm -rf $(GATE)/power/busy_top
	mkdir -p $(GATE)/power/busy_top
	cp $(GATE)/power/workload/ginan_prd.json $(GATE)/power/workload/ginan_prd.annotation $(GATE)/power/busy_top/
	$(foreach instance,$(GATE_INSTANCES),cp $(GATE)/power/idle/$(instance).json $(GATE)/power/idle/$(instance).annotation \
	    $(GATE)/power/busy_top/ && ) true
	if $(call gate_compare_power,busy_top); then echo "the check passed the bad input busy_top"; exit 1; fi
	grep -q '^idle share of full load .* pass$$' $(GATE)/power/busy_top.summary
	grep '^FAIL idle standard-cell power is [0-9.]* mW, above the bar of' $(GATE)/power/busy_top.summary
	@echo "check-idle-power failed on all three bad inputs, as it must"

# Power by unit and by kind: sign-off's full-load runs of both levels, and the idle check's runs with the power of
# every instance
.PHONY: power-breakdown power-breakdown-bad
BREAKDOWN_SIGNOFF = $(BUILD)/signoff
BREAKDOWN_PARTITION_RUN = $(BREAKDOWN_SIGNOFF)/ginan_antenna
BREAKDOWN_TOP_RUN = $(BREAKDOWN_SIGNOFF)/$(CHECK_TOP_RUN)
BREAKDOWN_LIBS = $(GATE_LIBS_top) $(filter-out $(GATE_LIBS_top),$(GATE_LIBS_partition))
breakdown_reports = $(foreach block,$(GATE_BLOCKS),$(BREAKDOWN)/$(1)/$(block).instances.tsv)
breakdown_gate = --gate $(1)=$(BREAKDOWN)/$(1):$(GATE)/power/$(1)
power_breakdown = $(PYTHON) scripts/power_breakdown.py $(addprefix --lib ,$(BREAKDOWN_LIBS)) \
                  --blocks $(GATE_INSTANCES) --out $(BREAKDOWN)$(2) $(1)
breakdown_signoff = --partition ginan_antenna=$(GATE_PARTITION)/final.v --top ginan_prd=$(GATE_TOP)/final.v \
                    --signoff $(1) $(2) --layouts $(GATE_PARTITION)/final.def $(GATE_TOP)/final.def
breakdown_gate_netlists = --partition ginan_antenna=$(GATE)/ihp/ginan_antenna.v --top ginan_prd=$(GATE)/ihp/ginan_prd.v

power-breakdown: $(foreach run,idle workload,$(call breakdown_reports,$(run)) $(call gate_reports,$(run)))
	$(call power_breakdown,$(call breakdown_signoff,$(BREAKDOWN_PARTITION_RUN),$(BREAKDOWN_TOP_RUN)))
	$(call power_breakdown,$(breakdown_gate_netlists) $(call breakdown_gate,idle) $(call breakdown_gate,workload))

# Bad inputs: sign-off's partition report cut off inside line 40,001, as a report still being written, and the
# idle instances against the full-load run's totals
breakdown_bad = $(BREAKDOWN)_bad
power-breakdown-bad: $(call breakdown_reports,idle) $(call gate_reports,workload)
	rm -rf $(breakdown_bad)
	mkdir -p $(breakdown_bad)/short/power
	cp $(BREAKDOWN_PARTITION_RUN)/report.json $(breakdown_bad)/short/
	awk 'NR <= 40000 { print; next } { printf "%s", $$1; exit }' $(BREAKDOWN_PARTITION_RUN)/power/instances.tsv \
	    > $(breakdown_bad)/short/power/instances.tsv
	! $(call power_breakdown,$(call breakdown_signoff,$(breakdown_bad)/short,$(BREAKDOWN_TOP_RUN)),_bad) \
	    | tee $(breakdown_bad)/short.txt
	grep -q '^FAIL .*/short/power/instances.tsv:[0-9]*: unparsed line' $(breakdown_bad)/short.txt
	! $(call power_breakdown,$(breakdown_gate_netlists) --gate idle=$(BREAKDOWN)/idle:$(GATE)/power/workload,_bad) \
	    | tee $(breakdown_bad)/swapped.txt
	grep '^FAIL .*/workload/u_antenna0.json total: .* mW summed, the source gives .* mW' $(breakdown_bad)/swapped.txt
	@echo "power-breakdown failed on both bad inputs, as it must"

# Report streams, one simulation a netlist and case
GATE_STREAM_SOURCES = $(GATE_TREE)/tb/gate/stream_bench.sv
GATE_STREAM_FAULT = $(GATE_TREE)/tb/gate/report_fault.sv
GATE_STREAM_IHP := $(GATE_IHP_MODELS) $(GATE)/ihp/ginan_prd.v $(GATE)/ihp/ginan_antenna.v
GATE_STREAM_SKY130 := $(GATE_SKY130_MODELS) $(GATE)/sky130/sram_quiet.v
GATE_STREAM_DEFINES_ihp := +define+FUNCTIONAL
GATE_STREAM_DEFINES_sky130 := +define+FUNCTIONAL +define+UNIT_DELAY=

$(GATE)/stream/sources.sha256: FORCE
	@$(STAMP) $@ --word "$(GATE_SIM_VERSION)" $(GATE_STREAM_SOURCES) $(GATE_STREAM_FAULT) $(GATE_IHP_MODELS) \
	    $(GATE_SKY130_MODELS)

# Netlist name, kit copy, netlist files, defines
define gate_stream
$(GATE)/stream/obj/$(1)/Vstream_bench: $(GATE)/stream/sources.sha256 $(GATE)/$(2)/copied
	rm -rf $$(@D)
	$(GATE_SIM) --binary $(GATE_SIM_OPTIONS) --top-module stream_bench $(4) -Mdir $$(@D) $(3) $(GATE_STREAM_SOURCES) \
	    > $(GATE)/stream/$(1).build.log 2>&1 || { tail -n 40 $(GATE)/stream/$(1).build.log; exit 1; }
endef

# Netlist name, case
define gate_stream_run
$(GATE)/stream/$(2)/$(1).txt: $(GATE)/stream/obj/$(1)/Vstream_bench $(GATE)/stream/$(2)/case.sha256
	rm -f $$@
	timeout $(GATE_TIMEOUT) $$< +case=$(GATE_CASES_DIR)/$(2) +reports=$$@ > $$(basename $$@).log 2>&1 \
	    || { tail -n 20 $$(basename $$@).log; exit 1; }
	tail -n 1 $$@
endef

$(eval $(call gate_stream,ihp,ihp,$(GATE_STREAM_IHP),$(GATE_STREAM_DEFINES_ihp)))
$(eval $(call gate_stream,sky130,sky130,$(GATE_STREAM_SKY130) $(GATE)/sky130/ginan_prd.v,$(GATE_STREAM_DEFINES_sky130)))
$(eval $(call gate_stream,sky130_inverted,sky130,\
  $(GATE_STREAM_SKY130) $(GATE)/sky130/ginan_prd_faulty.v $(GATE_STREAM_FAULT),$(GATE_STREAM_DEFINES_sky130)))
$(eval $(call gate_stream,sky130_late,sky130,\
  $(GATE_STREAM_SKY130) $(GATE)/sky130/ginan_prd_faulty.v $(GATE_STREAM_FAULT),\
  $(GATE_STREAM_DEFINES_sky130) +define+REPORT_FAULT_LATE))

# Runs on every case, and the bad netlists on the first one
GATE_FIRST_CASE = $(firstword $(GATE_CASES))
$(foreach case,$(GATE_CASES),\
  $(eval $(GATE)/stream/$(case)/case.sha256: FORCE ; @$$(STAMP) $$@ $(GATE_CASES_DIR)/$(case))\
  $(foreach netlist,ihp sky130,$(eval $(call gate_stream_run,$(netlist),$(case)))))
$(foreach netlist,sky130_inverted sky130_late,$(eval $(call gate_stream_run,$(netlist),$(GATE_FIRST_CASE))))

# Case, then the netlists' runs to compare, the first with the others and each with the model
gate_compare_streams = $(PYTHON) scripts/compare_streams.py --expected $(GATE_CASES_DIR)/$(1)/expected.hex \
                       $(foreach netlist,$(2),$(netlist)=$(GATE)/stream/$(1)/$(netlist).txt)
gate_runs = $(foreach case,$(1),$(foreach netlist,$(2),$(GATE)/stream/$(case)/$(netlist).txt))

# The cases must be what the model's generator writes today.
check-sky130: $(call gate_runs,$(GATE_CASES),sky130 ihp)
	@test -n "$(GATE_CASES)" || { echo "check-sky130: no case to compare"; exit 1; }
	$(PYTHON) $(GATE_CASES_DIR)/generate.py --check $(GATE_CASES)
	@failed=0; \
	for case in $(GATE_CASES); do \
	    echo "$$case:"; \
	    $(call gate_compare_streams,$$case,sky130 ihp) || failed=1; \
	done; \
	exit $$failed

# Bad netlists: a report bit inverted and every report one cycle late, on the first case
check-sky130-bad: $(call gate_runs,$(GATE_FIRST_CASE),sky130_inverted sky130_late ihp)
	for run in sky130_inverted sky130_late; do \
	    if $(call gate_compare_streams,$(GATE_FIRST_CASE),$$run ihp); then echo "the check passed the bad netlist $$run"; exit 1; fi; \
	done
	@echo "check-sky130 failed on every bad netlist, as it must"
