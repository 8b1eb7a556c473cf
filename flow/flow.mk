# Outline, floorplan, power grid, scan and placement of the partition and the top.
# PNR, the layout tool's command, comes from the tools' make include. Stages rerun when the content of an input changes.

FLOW_BUILD := build/flow
FLOW_PICTURES := runs
OPENROAD ?= openroad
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
FLOW_TARGETS = flow-place flow-abstract flow-check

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

.PHONY: flow-outline flow-floorplan flow-place flow-abstract flow-pictures flow-check
flow-outline: $(OUTLINE)
flow-floorplan: $(PARTITION_BUILD)/1_floorplan.odb $(TOP_BUILD)/1_floorplan.odb
flow-place: $(PARTITION_BUILD)/2_place.odb $(TOP_BUILD)/2_place.odb
flow-abstract: $(PARTITION_LEF) $(PARTITION_LIBS)
flow-pictures: $(FLOW_PICTURES)/ginan_antenna_place.png $(FLOW_PICTURES)/ginan_prd_place.png $(FLOW_PICTURES)/ginan_prd_small.png

CHECK_LEFS = $(SC_LEF) $(SRAM_LEFS) $(PARTITION_LEF)
flow-check: $(PARTITION_BUILD)/2_place.def $(TOP_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py ginan_antenna $(PARTITION_BUILD)/2_place.def \
	    --start $(PARTITION_BUILD)/1_floorplan.def $(addprefix --lef ,$(CHECK_LEFS))
	$(PYTHON) scripts/check_floorplan.py ginan_prd $(TOP_BUILD)/2_place.def \
	    --start $(TOP_BUILD)/1_floorplan.def $(addprefix --lef ,$(CHECK_LEFS))
