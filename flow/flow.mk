# Outline, floorplan, power grid, scan, placement, clock tree, routing and ECO rounds of the partition and the top.
# PNR, the layout tool's command, comes from the tools' make include. Stages rerun when the content of an input changes.

FLOW_BUILD := build/flow
FLOW_PICTURES := runs
OPENROAD ?= openroad
export OPENROAD
PYTHON ?= python3
STAMP ?= $(PYTHON) scripts/stamp.py
FLOW_TOOL_VERSION := $(if $(PNR),$(shell $(PNR) -version 2>/dev/null))

export FLOW_DIR := flow
export NUM_CORES ?= $(or $(THREADS),4)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export OUTLINE = $(FLOW_BUILD)/outline.tcl

# SRAM views from the kit's own folder: the platform's copies of the Liberty give DOUT a max_capacitance of 6.4e-14 pF
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(2).lib)
FLOW_LIBS_slow = $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
FLOW_LIBS_typ = $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)
FLOW_LIBS_fast = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)

PARTITION_NETLIST ?= build/synth/ginan_antenna/synth.v
TOP_NETLIST ?= build/synth/ginan_prd/synth.v
PARTITION_SDC ?= constraints/ginan_antenna_func.sdc
TOP_SDC ?= constraints/ginan_prd_func.sdc
PARTITION_BUILD = $(FLOW_BUILD)/ginan_antenna
TOP_BUILD = $(FLOW_BUILD)/ginan_prd
PARTITION_LEF = $(PARTITION_BUILD)/ginan_antenna.lef
PARTITION_LIBS = $(foreach corner,slow typ fast,$(PARTITION_BUILD)/ginan_antenna_$(corner).lib)

# The placed levels feed the early sign-off and CI's floorplan check
EARLY_ANTENNA = $(PARTITION_BUILD)/2_place.def
EARLY_PRD = $(TOP_BUILD)/2_place.def
FLOW_TARGETS = flow-place flow-abstract flow-check flow-eco flow-route-pictures

# A run fails on an error in its script, and on a constraint that matches nothing
layout_tool = $(or $(PNR),$(error PNR is not set: the tools' make include names the layout tool))
define run_layout
$(layout_tool) -exit -no_init -log $(2) $(1)
	! grep -E '^\[WARNING (STA|ORD|ODB)-[0-9]+\].*(not found|matche[sd] no|no .* matched)' $(2)
endef

# Outline of both levels
$(FLOW_BUILD)/outline.sha256: FORCE $(PARTITION_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(@D)
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_NETLIST) $(TOP_NETLIST) $(FLOW_DIR)/common

$(OUTLINE): export DESIGN_NAME = ginan_prd
$(OUTLINE): export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
$(OUTLINE): export PARTITION_NETLIST := $(PARTITION_NETLIST)
$(OUTLINE): export MACRO_LEFS = $(SRAM_LEFS)
$(OUTLINE): export LIB_FILES = $(FLOW_LIBS_slow)
$(OUTLINE): $(FLOW_BUILD)/outline.sha256
	$(call run_layout,$(FLOW_DIR)/common/outline.tcl,$(FLOW_BUILD)/outline.log)

# Partition
$(PARTITION_BUILD)/%: export DESIGN_NAME = ginan_antenna
$(PARTITION_BUILD)/%: export RESULTS_DIR = $(PARTITION_BUILD)
$(PARTITION_BUILD)/%: export SYNTH_NETLIST_FILES = $(PARTITION_NETLIST)
$(PARTITION_BUILD)/%: export SDC_FILE = $(PARTITION_SDC)
$(PARTITION_BUILD)/%: export MACRO_LEFS = $(SRAM_LEFS)
$(PARTITION_BUILD)/%: export LIB_FILES = $(FLOW_LIBS_slow)

$(PARTITION_BUILD)/floorplan.sha256: FORCE $(OUTLINE) $(PARTITION_NETLIST)
	@mkdir -p $(@D)
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(OUTLINE) $(PARTITION_NETLIST) $(FLOW_DIR)/common $(FLOW_DIR)/ginan_antenna

$(PARTITION_BUILD)/1_floorplan.odb: $(PARTITION_BUILD)/floorplan.sha256
	$(call run_layout,$(FLOW_DIR)/ginan_antenna/floorplan.tcl,$(PARTITION_BUILD)/1_floorplan.log)

$(PARTITION_BUILD)/place.sha256: FORCE $(PARTITION_BUILD)/1_floorplan.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_BUILD)/1_floorplan.odb $(PARTITION_SDC) $(FLOW_DIR)/common \
	    $(FLOW_DIR)/ginan_antenna

$(PARTITION_BUILD)/2_place.odb: $(PARTITION_BUILD)/place.sha256
	$(call run_layout,$(FLOW_DIR)/ginan_antenna/place.tcl,$(PARTITION_BUILD)/2_place.log)

$(PARTITION_BUILD)/2_place.def: $(PARTITION_BUILD)/2_place.odb ;

# One corner a session, or every view gets the slow corner's clock-to-output; the slow session writes the LEF too
$(PARTITION_BUILD)/abstract.sha256: FORCE $(PARTITION_BUILD)/2_place.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_BUILD)/2_place.odb $(PARTITION_SDC) \
	    $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/setup.tcl

$(PARTITION_BUILD)/ginan_antenna_slow.lib $(PARTITION_LEF) &: $(PARTITION_BUILD)/abstract.sha256
	CORNER=slow LIB_FILES="$(FLOW_LIBS_slow)" $(call run_layout,$(FLOW_DIR)/common/abstract.tcl,$(PARTITION_BUILD)/abstract_slow.log)

$(PARTITION_BUILD)/ginan_antenna_%.lib: $(PARTITION_BUILD)/abstract.sha256
	CORNER=$* LIB_FILES="$(FLOW_LIBS_$*)" $(call run_layout,$(FLOW_DIR)/common/abstract.tcl,$(PARTITION_BUILD)/abstract_$*.log)

# Top
$(TOP_BUILD)/%: export DESIGN_NAME = ginan_prd
$(TOP_BUILD)/%: export RESULTS_DIR = $(TOP_BUILD)
$(TOP_BUILD)/%: export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
$(TOP_BUILD)/%: export SDC_FILE = $(TOP_SDC)
$(TOP_BUILD)/%: export MACRO_LEFS = $(SRAM_LEFS) $(PARTITION_LEF)
$(TOP_BUILD)/%: export LIB_FILES = $(FLOW_LIBS_slow) $(PARTITION_BUILD)/ginan_antenna_slow.lib

$(TOP_BUILD)/floorplan.sha256: FORCE $(OUTLINE) $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_LIBS)
	@mkdir -p $(@D)
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(OUTLINE) $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_LIBS) \
	    $(FLOW_DIR)/common $(FLOW_DIR)/ginan_prd

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.sha256
	$(call run_layout,$(FLOW_DIR)/ginan_prd/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

$(TOP_BUILD)/place.sha256: FORCE $(TOP_BUILD)/1_floorplan.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(TOP_BUILD)/1_floorplan.odb $(TOP_SDC) $(FLOW_DIR)/common $(FLOW_DIR)/ginan_prd

$(TOP_BUILD)/2_place.odb: $(TOP_BUILD)/place.sha256
	$(call run_layout,$(FLOW_DIR)/ginan_prd/place.tcl,$(TOP_BUILD)/2_place.log)

$(TOP_BUILD)/2_place.def: $(TOP_BUILD)/2_place.odb ;

# Clock tree, routing, final database and ECO round of both levels. These stages time the slow and the fast
# corner together, and each restarts from the stage saved before it.
KLAYOUT ?= klayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_BUILD ?= build/signoff
PARTITION_ROUTED = $(PARTITION_BUILD)/routed
PARTITION_ROUTED_LIBS = $(foreach corner,slow typ fast,$(PARTITION_ROUTED)/ginan_antenna_$(corner).lib)
SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# GDS of a routed level from its DEF: DEF, LEFs, cell layouts
define stream_gds
$(KLAYOUT) -zz -r $(FLOW_DIR)/common/gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd source_def=$(1) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(2)" -rd gds="$(3)" -rd out=$@
endef

# Partition
$(PARTITION_BUILD)/cts.sha256: FORCE $(PARTITION_BUILD)/2_place.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_BUILD)/2_place.odb $(PARTITION_SDC) $(FLOW_DIR)/common \
	    $(FLOW_DIR)/ginan_antenna

$(PARTITION_BUILD)/3_cts.odb: $(PARTITION_BUILD)/cts.sha256
	FAST_LIB_FILES="$(FLOW_LIBS_fast)" $(call run_layout,$(FLOW_DIR)/ginan_antenna/cts.tcl,$(PARTITION_BUILD)/3_cts.log)

$(PARTITION_BUILD)/route.sha256: FORCE $(PARTITION_BUILD)/3_cts.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_BUILD)/3_cts.odb $(PARTITION_SDC) $(FLOW_DIR)/common \
	    $(FLOW_DIR)/ginan_antenna

$(PARTITION_BUILD)/4_route.odb: $(PARTITION_BUILD)/route.sha256
	FAST_LIB_FILES="$(FLOW_LIBS_fast)" $(call run_layout,$(FLOW_DIR)/ginan_antenna/route.tcl,$(PARTITION_BUILD)/4_route.log)

$(PARTITION_BUILD)/final.sha256: FORCE $(PARTITION_BUILD)/4_route.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_BUILD)/4_route.odb $(PARTITION_SDC) $(FLOW_DIR)/common

# An ECO round reads a copy of sign-off's parasitics that eco-parasitics-* takes after a sign-off run, so later
# sign-off runs leave the round alone. A new final database drops the copy, which belongs to another layout.
PARTITION_ECO_INPUT = $(PARTITION_BUILD)/eco_signoff
TOP_ECO_INPUT = $(TOP_BUILD)/eco_signoff

$(PARTITION_BUILD)/5_final.odb: $(PARTITION_BUILD)/final.sha256
	rm -rf $(PARTITION_ECO_INPUT)
	FAST_LIB_FILES="$(FLOW_LIBS_fast)" $(call run_layout,$(FLOW_DIR)/common/final.tcl,$(PARTITION_BUILD)/5_final.log)

$(PARTITION_BUILD)/5_final.def: $(PARTITION_BUILD)/5_final.odb ;

$(PARTITION_BUILD)/5_final.gds: $(PARTITION_BUILD)/5_final.def $(FLOW_DIR)/common/gds.py
	$(call stream_gds,$<,$(SRAM_LEFS),$(CELL_GDS) $(SRAM_GDS))

$(PARTITION_BUILD)/eco.sha256: FORCE $(PARTITION_BUILD)/5_final.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(PARTITION_BUILD)/5_final.odb $(PARTITION_SDC) $(FLOW_DIR)/common \
	    $(FLOW_DIR)/ginan_antenna $(wildcard $(PARTITION_ECO_INPUT)/parasitics/*.spef $(PARTITION_ECO_INPUT)/start.odb)

$(PARTITION_BUILD)/6_eco.odb: $(PARTITION_BUILD)/eco.sha256
	FAST_LIB_FILES="$(FLOW_LIBS_fast)" SIGNOFF_DIR=$(PARTITION_ECO_INPUT) \
	    $(call run_layout,$(FLOW_DIR)/ginan_antenna/eco.tcl,$(PARTITION_BUILD)/6_eco.log)

# Sign-off and the top take the last stage as final
$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/6_eco.odb
	for kind in def v spef odb; do cp $(PARTITION_BUILD)/6_eco.$$kind $(PARTITION_BUILD)/final.$$kind; done
	for corner in slow typ fast; do cp $(PARTITION_BUILD)/6_eco_$$corner.spef $(PARTITION_BUILD)/final_$$corner.spef; done

$(PARTITION_BUILD)/final.def: $(PARTITION_BUILD)/final.odb ;

$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.def $(FLOW_DIR)/common/gds.py
	$(call stream_gds,$<,$(SRAM_LEFS),$(CELL_GDS) $(SRAM_GDS))

# Views of the routed partition, which the top's tree, routing and sign-off read, one corner a session
$(PARTITION_ROUTED)/ginan_antenna_slow.lib $(PARTITION_ROUTED)/ginan_antenna.lef &: $(PARTITION_BUILD)/final.odb \
    $(FLOW_DIR)/common/abstract.tcl
	mkdir -p $(@D)
	CORNER=slow ABSTRACT_STAGE=final VIEWS_DIR=$(@D) LIB_FILES="$(FLOW_LIBS_slow)" \
	    $(call run_layout,$(FLOW_DIR)/common/abstract.tcl,$(@D)/abstract_slow.log)

$(PARTITION_ROUTED)/ginan_antenna_%.lib: $(PARTITION_BUILD)/final.odb $(FLOW_DIR)/common/abstract.tcl
	mkdir -p $(@D)
	CORNER=$* ABSTRACT_STAGE=final VIEWS_DIR=$(@D) LIB_FILES="$(FLOW_LIBS_$*)" \
	    $(call run_layout,$(FLOW_DIR)/common/abstract.tcl,$(@D)/abstract_$*.log)

# Count and mean clock arrival of the routed partition's registers behind its clock pin, which the top's hold repair
# reads to find the flat timing check's reference
PARTITION_REGISTERS = $(PARTITION_ROUTED)/ginan_antenna_registers.txt
$(PARTITION_REGISTERS): $(PARTITION_BUILD)/final.odb $(FLOW_DIR)/ginan_prd/partition_registers.tcl \
    $(FLOW_DIR)/ginan_prd/reference.tcl
	mkdir -p $(@D)
	FAST_LIB_FILES="$(FLOW_LIBS_fast)" BLOCK_REGISTERS=$@ \
	    $(call run_layout,$(FLOW_DIR)/ginan_prd/partition_registers.tcl,$(@D)/registers.log)

# Top, with the routed partition's views
TOP_ROUTED_LIBS = LIB_FILES="$(FLOW_LIBS_slow) $(PARTITION_ROUTED)/ginan_antenna_slow.lib" \
                  FAST_LIB_FILES="$(FLOW_LIBS_fast) $(PARTITION_ROUTED)/ginan_antenna_fast.lib"
TOP_GDS = $(CELL_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(PARTITION_BUILD)/final.gds

$(TOP_BUILD)/cts.sha256: FORCE $(TOP_BUILD)/2_place.odb $(PARTITION_ROUTED_LIBS) $(PARTITION_REGISTERS)
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(TOP_BUILD)/2_place.odb $(TOP_SDC) $(PARTITION_ROUTED_LIBS) \
	    $(PARTITION_REGISTERS) $(FLOW_DIR)/common $(FLOW_DIR)/ginan_prd

$(TOP_BUILD)/3_cts.odb: $(TOP_BUILD)/cts.sha256
	$(TOP_ROUTED_LIBS) BLOCK_REGISTERS=$(PARTITION_REGISTERS) \
	    $(call run_layout,$(FLOW_DIR)/ginan_prd/cts.tcl,$(TOP_BUILD)/3_cts.log)

$(TOP_BUILD)/route.sha256: FORCE $(TOP_BUILD)/3_cts.odb $(PARTITION_REGISTERS)
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(TOP_BUILD)/3_cts.odb $(TOP_SDC) $(PARTITION_REGISTERS) \
	    $(FLOW_DIR)/common $(FLOW_DIR)/ginan_prd

$(TOP_BUILD)/4_route.odb: $(TOP_BUILD)/route.sha256
	$(TOP_ROUTED_LIBS) BLOCK_REGISTERS=$(PARTITION_REGISTERS) \
	    $(call run_layout,$(FLOW_DIR)/ginan_prd/route.tcl,$(TOP_BUILD)/4_route.log)

$(TOP_BUILD)/final.sha256: FORCE $(TOP_BUILD)/4_route.odb
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(TOP_BUILD)/4_route.odb $(TOP_SDC) $(FLOW_DIR)/common

$(TOP_BUILD)/5_final.odb: $(TOP_BUILD)/final.sha256
	rm -rf $(TOP_ECO_INPUT)
	$(TOP_ROUTED_LIBS) $(call run_layout,$(FLOW_DIR)/common/final.tcl,$(TOP_BUILD)/5_final.log)

$(TOP_BUILD)/5_final.def: $(TOP_BUILD)/5_final.odb ;

$(TOP_BUILD)/5_final.gds: $(TOP_BUILD)/5_final.def $(PARTITION_BUILD)/final.gds $(FLOW_DIR)/common/gds.py
	$(call stream_gds,$<,$(SRAM_LEFS) $(PARTITION_LEF),$(TOP_GDS))

$(TOP_BUILD)/eco.sha256: FORCE $(TOP_BUILD)/5_final.odb $(PARTITION_REGISTERS)
	@$(STAMP) $@ --word "$(FLOW_TOOL_VERSION)" $(TOP_BUILD)/5_final.odb $(TOP_SDC) $(FLOW_DIR)/common $(FLOW_DIR)/ginan_prd \
	    $(PARTITION_REGISTERS) $(wildcard $(TOP_ECO_INPUT)/parasitics/*.spef $(TOP_ECO_INPUT)/start.odb)

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/eco.sha256
	$(TOP_ROUTED_LIBS) SIGNOFF_DIR=$(TOP_ECO_INPUT) BLOCK_REGISTERS=$(PARTITION_REGISTERS) \
	    $(call run_layout,$(FLOW_DIR)/ginan_prd/eco.tcl,$(TOP_BUILD)/6_eco.log)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/6_eco.odb
	for kind in def v spef odb; do cp $(TOP_BUILD)/6_eco.$$kind $(TOP_BUILD)/final.$$kind; done
	for corner in slow typ fast; do cp $(TOP_BUILD)/6_eco_$$corner.spef $(TOP_BUILD)/final_$$corner.spef; done

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb ;

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PARTITION_BUILD)/final.gds $(FLOW_DIR)/common/gds.py
	$(call stream_gds,$<,$(SRAM_LEFS) $(PARTITION_LEF),$(TOP_GDS))

# Views of the routed top for chip integration, one corner a session like the partition's. Their timing is that of
# the parasitics that sign-off extracted of this very layout, so they need a sign-off run whose report holds the
# final DEF's checksum, and the hand-off asks for them after sign-off. The stamp follows sign-off's parasitics.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_LIBS = $(foreach corner,slow typ fast,$(TOP_VIEWS)/ginan_prd_$(corner).lib)
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
signoff_spefs = $(foreach corner,slow typ fast,$(SIGNOFF_BUILD)/$(1)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
signoff_of_layout = [ -f $(SIGNOFF_BUILD)/$(1)/report.json ] && \
	grep -q "$$(sha256sum < $(2)/final.def | cut -c1-64)" $(SIGNOFF_BUILD)/$(1)/report.json

# One corner of a top's views: corner, sign-off run
define top_view
	mkdir -p $(@D)
	CORNER=$(1) ABSTRACT_STAGE=final VIEWS_DIR=$(@D) VIEW_SPEF=$(SIGNOFF_BUILD)/$(2)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
	    LIB_FILES="$(FLOW_LIBS_$(1)) $(PARTITION_ROUTED)/ginan_antenna_$(1).lib" \
	    $(call run_layout,$(FLOW_DIR)/common/abstract.tcl,$(@D)/abstract_$(1).log)
endef

$(TOP_VIEWS)/signoff.sha256: FORCE $(TOP_BUILD)/final.def
	@$(call signoff_of_layout,ginan_prd,$(TOP_BUILD)) || { echo "views: no sign-off run of this layout of ginan_prd"; exit 1; }
	@$(STAMP) $@ $(call signoff_spefs,ginan_prd)

$(TOP_VIEWS)/ginan_prd_slow.lib $(TOP_VIEWS)/ginan_prd.lef &: $(TOP_BUILD)/final.odb $(FLOW_DIR)/common/abstract.tcl \
    $(PARTITION_ROUTED_LIBS) $(TOP_VIEWS)/signoff.sha256
	$(call top_view,slow,ginan_prd)

$(TOP_VIEWS)/ginan_prd_%.lib: $(TOP_BUILD)/final.odb $(FLOW_DIR)/common/abstract.tcl $(PARTITION_ROUTED_LIBS) \
    $(TOP_VIEWS)/signoff.sha256
	$(call top_view,$*,ginan_prd)

# A top's slow model from the flow's own extraction, which the views check must reject
$(TOP_BUILD)/views_flow/ginan_prd_slow.lib: %/views_flow/ginan_prd_slow.lib: %/final.odb $(FLOW_DIR)/common/abstract.tcl $(PARTITION_ROUTED_LIBS)
	mkdir -p $(@D)
	CORNER=slow ABSTRACT_STAGE=final VIEWS_DIR=$(@D) VIEW_SPEF=$*/final.spef \
	    LIB_FILES="$(FLOW_LIBS_slow) $(PARTITION_ROUTED)/ginan_antenna_slow.lib" \
	    $(call run_layout,$(FLOW_DIR)/common/abstract.tcl,$(@D)/abstract_slow.log)

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC by mode. The SPEF is the
# flow's own extraction, and sign-off's extraction per corner joins it once a sign-off run has read that layout.
HANDOFF = build/handoff
HANDOFF_TOP = $(TOP_BUILD)
HANDOFF_TOP_VIEWS = $(TOP_VIEWS)
HANDOFF_TOP_RUN = ginan_prd

# One level: level, layout folder, views folder, sign-off run
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(foreach corner,slow typ fast,$(3)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	if $(call signoff_of_layout,$(4),$(2)); then \
	    for spef in $(SIGNOFF_BUILD)/$(4)/parasitics/*.spef; do cp $$spef $(HANDOFF)/$(1)/$(1)_$$(basename $$spef); done; \
	fi
endef

# Clock insertion delay of the routed top at one corner, on sign-off's parasitics of the handed layout
define clock_insertion
	test -f $(HANDOFF)/ginan_prd/ginan_prd_$(2).spef || { echo "handoff: no sign-off parasitics of this layout"; exit 1; }
	CORNER=$(1) LIB_FILES="$(FLOW_LIBS_$(1)) $(PARTITION_ROUTED)/ginan_antenna_$(1).lib" \
	    TOP_NETLIST=$(HANDOFF_TOP)/final.v SPEF=$(HANDOFF)/ginan_prd/ginan_prd_$(2).spef SDC=constraints/ginan_prd_func.sdc \
	    $(STA) -no_splash -exit scripts/clock_insertion.tcl | tee $(HANDOFF)/ginan_prd/clock_insertion_$(1).txt
endef

# SDC of one level and corner in both modes, with the port delays as numbers at the clock arrival of sign-off's
# run on the handed layout: level, corner, sign-off corner, layout folder, sign-off run, then the partition's
# handed Liberty
define handoff_sdc
	test -f $(HANDOFF)/$(1)/$(1)_$(3).spef || { echo "handoff: no sign-off parasitics of this layout"; exit 1; }
	for mode in func shift; do \
	    TOP=$(1) CORNER=$(2) SDC=constraints/$(1)_$$mode.sdc OUTPUT=$(HANDOFF)/$(1)/$(1)_$${mode}_$(2).sdc \
	        LAYOUT=$$(sha256sum < $(4)/final.def | cut -c1-64) LIB_FILES="$(FLOW_LIBS_$(2)) $(6)" \
	        NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	        SIGNOFF_SDC=$(SIGNOFF_BUILD)/$(5)/timing/$$mode/$(3)/effective.sdc \
	        $(STA) -threads $(NUM_CORES) -no_splash -exit scripts/handoff_sdc.tcl || exit 1; \
	done
endef

define handoff_sdcs
	$(call handoff_sdc,ginan_antenna,slow,slow_1p08V_125C,$(PARTITION_BUILD),ginan_antenna)
	$(call handoff_sdc,ginan_antenna,typ,typ_1p20V_25C,$(PARTITION_BUILD),ginan_antenna)
	$(call handoff_sdc,ginan_antenna,fast,fast_1p32V_m40C,$(PARTITION_BUILD),ginan_antenna)
	$(call handoff_sdc,ginan_prd,slow,slow_1p08V_125C,$(HANDOFF_TOP),$(HANDOFF_TOP_RUN),$(HANDOFF)/ginan_antenna/ginan_antenna_slow.lib)
	$(call handoff_sdc,ginan_prd,typ,typ_1p20V_25C,$(HANDOFF_TOP),$(HANDOFF_TOP_RUN),$(HANDOFF)/ginan_antenna/ginan_antenna_typ.lib)
	$(call handoff_sdc,ginan_prd,fast,fast_1p32V_m40C,$(HANDOFF_TOP),$(HANDOFF_TOP_RUN),$(HANDOFF)/ginan_antenna/ginan_antenna_fast.lib)
endef

# The manifest holds the top's LEF to the outline and pins of release 1.1's. The partition keeps release 1.1's
# outline, its die in the proposed outline for RTL freeze (specification, Floorplan), but has gained control pins
# since, so its LEF is held to that outline alone and its pins are listed.
MANIFEST_LEF_PINS = runs/release_1_1_lef_pins.txt
MANIFEST_OUTLINES = ginan_antenna=1717.44x899.64
manifest = $(PYTHON) scripts/handoff_manifest.py --handoff $(1) --signoff $(SIGNOFF_BUILD) --lef-pins $(MANIFEST_LEF_PINS) \
	$(addprefix --outline ,$(MANIFEST_OUTLINES)) $(2)

.PHONY: handoff
handoff: $(PARTITION_BUILD)/final.gds $(PARTITION_ROUTED)/ginan_antenna.lef $(PARTITION_ROUTED_LIBS) \
         $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP_VIEWS)/ginan_prd.lef $(TOP_VIEW_LIBS)
	$(call handoff_level,ginan_antenna,$(PARTITION_BUILD),$(PARTITION_ROUTED),ginan_antenna)
	$(call handoff_level,ginan_prd,$(HANDOFF_TOP),$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_RUN))
	$(handoff_sdcs)
	$(call clock_insertion,slow,slow_1p08V_125C)
	$(call clock_insertion,fast,fast_1p32V_m40C)
	for level in ginan_antenna ginan_prd; do (cd $(HANDOFF)/$$level && sha256sum * > SHA256SUMS); done
	$(call manifest,$(HANDOFF),ginan_antenna ginan_prd)

# The manifest's bad inputs, copies of the handed LEFs: the top's with the first shape of ring_clk moved 2 um east,
# and the partition's 0.48 um wider, each beside its handed GDS, whose verdict the manifest reads first. Each must stop
# the manifest.
MANIFEST_BAD = build/checks/manifest_bad
.PHONY: handoff-manifest-bad
handoff-manifest-bad:
	test -f $(HANDOFF)/MANIFEST || { echo "handoff-manifest-bad: no hand-off views in $(HANDOFF)"; exit 1; }
	rm -rf $(MANIFEST_BAD)
	mkdir -p $(MANIFEST_BAD)/pins/ginan_prd $(MANIFEST_BAD)/outline/ginan_antenna
	ln -s $(abspath $(HANDOFF))/ginan_prd/ginan_prd.gds $(MANIFEST_BAD)/pins/ginan_prd/ginan_prd.gds
	ln -s $(abspath $(HANDOFF))/ginan_antenna/ginan_antenna.gds $(MANIFEST_BAD)/outline/ginan_antenna/ginan_antenna.gds
	awk '/^  PIN ring_clk$$/ { pin = 1 } pin && !done && $$1 == "RECT" { $$2 += 2; $$4 += 2; $$0 = "        " $$0; done = 1 } \
	    /^  END ring_clk$$/ { pin = 0 } 1' $(HANDOFF)/ginan_prd/ginan_prd.lef > $(MANIFEST_BAD)/pins/ginan_prd/ginan_prd.lef
	! cmp -s $(HANDOFF)/ginan_prd/ginan_prd.lef $(MANIFEST_BAD)/pins/ginan_prd/ginan_prd.lef
	! $(call manifest,$(MANIFEST_BAD)/pins,ginan_prd) > $(MANIFEST_BAD)/pins.log 2>&1
	grep '^manifest: the outline or pins of ginan_prd.lef differ from ' $(MANIFEST_BAD)/pins.log
	awk '$$1 == "SIZE" && !done { $$2 += 0.48; $$0 = "  " $$0; done = 1 } 1' $(HANDOFF)/ginan_antenna/ginan_antenna.lef \
	    > $(MANIFEST_BAD)/outline/ginan_antenna/ginan_antenna.lef
	! cmp -s $(HANDOFF)/ginan_antenna/ginan_antenna.lef $(MANIFEST_BAD)/outline/ginan_antenna/ginan_antenna.lef
	! $(call manifest,$(MANIFEST_BAD)/outline,ginan_antenna) > $(MANIFEST_BAD)/outline.log 2>&1
	grep '^manifest: the outline of ginan_antenna.lef is ' $(MANIFEST_BAD)/outline.log
	@echo "the manifest stopped on the moved top pin and the wider partition, as it must"

# Pictures of the placed levels, drawn by OpenROAD from DEF
$(FLOW_PICTURES)/%_place.png: $(FLOW_BUILD)/%/2_place.def $(FLOW_DIR)/common/picture.tcl $(PARTITION_LEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ MACRO_LEFS="$(SRAM_LEFS) $(PARTITION_LEF)" \
	    $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/common/picture.tcl
	test -s $@

# The README's picture of the top
$(FLOW_PICTURES)/ginan_prd_small.png: $(TOP_BUILD)/2_place.def $(FLOW_DIR)/common/picture.tcl $(PARTITION_LEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=240 MACRO_LEFS="$(SRAM_LEFS) $(PARTITION_LEF)" \
	    $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/common/picture.tcl
	test -s $@

# Pictures of the routed levels, with their signal wires
$(FLOW_PICTURES)/%_route.png: $(FLOW_BUILD)/%/final.def $(FLOW_DIR)/common/picture.tcl $(PARTITION_LEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_HIDDEN="Metal1 TopMetal2" MACRO_LEFS="$(SRAM_LEFS) $(PARTITION_LEF)" \
	    $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/common/picture.tcl
	test -s $@

# Pictures of the routed levels with the spare groups marked, each in a frame grown by a margin (um) that shows at
# the picture's scale. OpenROAD marks cells only in its window, so KLayout draws these from the DEF.
PICTURE_SPARE_MARGIN_ginan_antenna = 6
PICTURE_SPARE_MARGIN_ginan_prd = 14
PICTURE_SPARE_WIDTH_ginan_antenna = 800
PICTURE_SPARE_WIDTH_ginan_prd = 500
$(FLOW_PICTURES)/%_spares.png: $(FLOW_BUILD)/%/final.def scripts/spare_picture.py $(PARTITION_LEF)
	$(KLAYOUT_PYTHON) scripts/spare_picture.py $< $(addprefix --lef ,$(SC_LEF) $(SRAM_LEFS) $(PARTITION_LEF)) \
	    --margin $(PICTURE_SPARE_MARGIN_$*) --width $(PICTURE_SPARE_WIDTH_$*) --output $@

.PHONY: flow-outline flow-floorplan flow-place flow-abstract flow-pictures flow-check
flow-outline: $(OUTLINE)
flow-floorplan: $(PARTITION_BUILD)/1_floorplan.odb $(TOP_BUILD)/1_floorplan.odb
flow-place: $(PARTITION_BUILD)/2_place.odb $(TOP_BUILD)/2_place.odb
flow-abstract: $(PARTITION_LEF) $(PARTITION_LIBS)
flow-pictures: $(FLOW_PICTURES)/ginan_antenna_place.png $(FLOW_PICTURES)/ginan_prd_place.png $(FLOW_PICTURES)/ginan_prd_small.png

# Copies of the last sign-off run's parasitics for the next ECO round
.PHONY: eco-parasitics-antenna eco-parasitics-prd
eco-parasitics-antenna:
	ls $(SIGNOFF_BUILD)/ginan_antenna/parasitics/*slow*.spef $(SIGNOFF_BUILD)/ginan_antenna/parasitics/*fast*.spef
	grep -q "$$(sha256sum < $(PARTITION_BUILD)/final.def | cut -c1-64)" $(SIGNOFF_BUILD)/ginan_antenna/report.json
	rm -rf $(PARTITION_ECO_INPUT)
	mkdir -p $(PARTITION_ECO_INPUT)
	cp -r $(SIGNOFF_BUILD)/ginan_antenna/parasitics $(PARTITION_ECO_INPUT)/
	cp $(PARTITION_BUILD)/final.odb $(PARTITION_ECO_INPUT)/start.odb

eco-parasitics-prd:
	ls $(SIGNOFF_BUILD)/ginan_prd/parasitics/*slow*.spef $(SIGNOFF_BUILD)/ginan_prd/parasitics/*fast*.spef
	grep -q "$$(sha256sum < $(TOP_BUILD)/final.def | cut -c1-64)" $(SIGNOFF_BUILD)/ginan_prd/report.json
	rm -rf $(TOP_ECO_INPUT)
	mkdir -p $(TOP_ECO_INPUT)
	cp -r $(SIGNOFF_BUILD)/ginan_prd/parasitics $(TOP_ECO_INPUT)/
	cp $(TOP_BUILD)/final.odb $(TOP_ECO_INPUT)/start.odb

.PHONY: flow-cts-antenna flow-route-antenna flow-final-antenna flow-eco-antenna
.PHONY: flow-cts-prd flow-route-prd flow-final-prd flow-eco-prd
.PHONY: flow-cts flow-route flow-final flow-eco flow-route-pictures
flow-cts-antenna: $(PARTITION_BUILD)/3_cts.odb
flow-route-antenna: $(PARTITION_BUILD)/4_route.odb
flow-final-antenna: $(PARTITION_BUILD)/5_final.gds
flow-eco-antenna: $(PARTITION_BUILD)/final.gds $(PARTITION_ROUTED)/ginan_antenna.lef $(PARTITION_ROUTED_LIBS)
flow-cts-prd: $(TOP_BUILD)/3_cts.odb
flow-route-prd: $(TOP_BUILD)/4_route.odb
flow-final-prd: $(TOP_BUILD)/5_final.gds
flow-eco-prd: $(TOP_BUILD)/final.gds
flow-cts: flow-cts-antenna flow-cts-prd
flow-route: flow-route-antenna flow-route-prd
flow-final: flow-final-antenna flow-final-prd
flow-eco: flow-eco-antenna flow-eco-prd
flow-route-pictures: $(FLOW_PICTURES)/ginan_antenna_route.png $(FLOW_PICTURES)/ginan_prd_route.png \
                     $(FLOW_PICTURES)/ginan_antenna_spares.png $(FLOW_PICTURES)/ginan_prd_spares.png

CHECK_LEFS = $(SC_LEF) $(SRAM_LEFS) $(PARTITION_LEF)
flow-check: $(PARTITION_BUILD)/2_place.def $(TOP_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py ginan_antenna $(PARTITION_BUILD)/2_place.def \
	    --start $(PARTITION_BUILD)/1_floorplan.def $(addprefix --lef ,$(CHECK_LEFS))
	$(PYTHON) scripts/check_floorplan.py ginan_prd $(TOP_BUILD)/2_place.def \
	    --start $(TOP_BUILD)/1_floorplan.def $(addprefix --lef ,$(CHECK_LEFS))

# Keep-out tiles of the spare groups, from the routes of release 1.2's layouts: RELEASE_1_2_BUILD is the build
# folder of a flow run of that release
.PHONY: congestion-maps
congestion-maps:
	test -n "$(RELEASE_1_2_BUILD)" || { echo "congestion-maps needs RELEASE_1_2_BUILD"; exit 1; }
	for level in ginan_antenna ginan_prd; do \
	    $(PYTHON) scripts/congestion_map.py $(RELEASE_1_2_BUILD)/flow/$$level/final.def \
	        --source "release 1.2's routed $$level (make flow at commit 697d66a)" --output $(FLOW_DIR)/$$level/congestion_1_2.txt; \
	done

# The constraint check of the placement stage on a bad input: it sets the spare flops apart, then must stop on
# a functional flop whose clock is cut
.PHONY: flow-constraints-bad
flow-constraints-bad: export DESIGN_NAME = ginan_antenna
flow-constraints-bad: export RESULTS_DIR = $(PARTITION_BUILD)
flow-constraints-bad: export SDC_FILE = $(PARTITION_SDC)
flow-constraints-bad: export MACRO_LEFS = $(SRAM_LEFS)
flow-constraints-bad: export LIB_FILES = $(FLOW_LIBS_slow)
flow-constraints-bad: $(PARTITION_BUILD)/2_place.odb
	mkdir -p $(FLOW_BUILD)/constraints_bad
	! $(layout_tool) -exit -no_init -log $(FLOW_BUILD)/constraints_bad/run.log $(FLOW_DIR)/common/constraints_bad.tcl \
	    > /dev/null 2>&1
	grep -E 'FLW-0031\] Set apart [1-9][0-9]* unclocked spare flops' $(FLOW_BUILD)/constraints_bad/run.log
	grep -E 'FLW-0030\]' $(FLOW_BUILD)/constraints_bad/run.log
	@echo "flow-constraints-bad: the constraint check stopped on the cut clock, as it must"
