# Static checks of the routed levels, each with a twin that passes only when the check fails on a bad input

STA ?= sta
CHECK_THREADS ?= 2
STATIC_CHECKS_BUILD = build/checks/static
CHECK_PARTITION = build/flow/ginan_antenna
CHECK_SIGNOFF = build/signoff
CHECK_BLOCKS = u_antenna0 u_antenna1 u_antenna2 u_antenna3
CHECK_STATIC_PORTS = scan_en test_mode
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
check_libs = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(sram)_$(2).lib)
CHECK_LIBS_slow = $(call check_libs,slow_1p08V_125C,slow_1p08V_125C)
CHECK_LIBS_fast = $(call check_libs,fast_1p32V_m40C,fast_1p32V_m55C)
STATIC_CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lef/$(sram).lef)

.PHONY: check-flat-timing check-flat-timing-bad flat-timing-levels
.PHONY: check-gated-flops check-gated-flops-bad check-current-density check-current-density-bad

# Bad inputs of the clock checks: a copy of a netlist whose first functional flop has its clock on a given net, or open
# where the net is empty, with exactly one line changed
moved_clock = TIE=$(1) perl -0pe 's/(sg13g2_sdfrbpq_1 +(?!\\?spare_)[^;]*?\.CLK\()[^()]*(\))/$$1$$ENV{TIE}$$2/ \
	or die "no functional flop\n"' $(2) > $(3); test "$$(diff $(2) $(3) | grep -c '^>')" -eq 1
spare_tie = $$(grep -o -m 1 '\bspare_g[0-9]*_low\b' $(1)) || { echo "no spare tie in $(1)"; exit 1; }

# Flat timing
# Sign-off's parasitics are taken only from a run that read this very layout, whose DEF checksum its report holds
signoff_for = $$(if [ -f $(2)/final.def ] && grep -q "$$(sha256sum < $(2)/final.def | cut -c1-64)" \
	$(CHECK_SIGNOFF)/$(1)/report.json 2>/dev/null; then echo $(CHECK_SIGNOFF)/$(1); else echo none; fi)

# One sta session: mode, corner, constraints, report folder, then any overrides of the inputs
define flat_session
MODE=$(1) CORNER=$(2) SDC=$(3) REPORT_DIR=$(4) TOP=ginan_prd BLOCK_INSTANCES="$(CHECK_BLOCKS)" \
	STATIC_PORTS="$(CHECK_STATIC_PORTS)" LIB_FILES="$(CHECK_LIBS_$(2))" \
	TOP_NETLIST=$(CHECK_TOP)/final.v TOP_SPEF=$(CHECK_TOP)/final.spef \
	TOP_SIGNOFF=$(call signoff_for,$(CHECK_TOP_RUN),$(CHECK_TOP)) \
	BLOCK_NETLIST=$(CHECK_PARTITION)/final.v BLOCK_SPEF=$(CHECK_PARTITION)/final.spef \
	BLOCK_SIGNOFF=$(call signoff_for,ginan_antenna,$(CHECK_PARTITION)) $(5) \
	$(STA) -threads $(CHECK_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1
endef

# One session in the check: it fails on its own verdict and on any warning of the SPEF reader
flat_log = $(STATIC_CHECKS_BUILD)/flat_timing/$(1)_$(2).log
define flat_run
status=0; start=$$SECONDS; \
$(call flat_session,$(1),$(2),constraints/ginan_prd_$(1).sdc,$(STATIC_CHECKS_BUILD)/flat_timing) || status=1; \
grep -E '^(ginan|FAIL|flat_timing)' $(call flat_log,$(1),$(2)) || status=1; \
if grep -q -E '^Warning 16[0-9][0-9]' $(call flat_log,$(1),$(2)); then \
    grep -m 5 -E '^Warning 16[0-9][0-9]' $(call flat_log,$(1),$(2)); status=1; fi; \
echo "$(1) $(2): $$((SECONDS - start)) s"; \
test $$status = 0 || failed=1;
endef
FLAT_RUNS = func:slow func:fast shift:slow shift:fast
flat_runs = $(foreach run,$(FLAT_RUNS),$(call $(1),$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))

check-flat-timing:
	rm -rf $(STATIC_CHECKS_BUILD)/flat_timing
	mkdir -p $(STATIC_CHECKS_BUILD)/flat_timing
	@failed=0; $(call flat_runs,flat_run) exit $$failed

# Bad inputs: the core clock at half its period, a missing partition SPEF, and the top's first functional flop with
# its clock on a spare group's low tie, whose unclocked pin only a spare flop may have
check-flat-timing-bad: no_spef = BLOCK_SPEF=$(STATIC_CHECKS_BUILD)/flat_timing_bad/missing.spef \
	BLOCK_SIGNOFF=$(STATIC_CHECKS_BUILD)/flat_timing_bad
check-flat-timing-bad: tied_clock = TOP_NETLIST=$(STATIC_CHECKS_BUILD)/flat_timing_bad/clock_tied.v
check-flat-timing-bad:
	rm -rf $(STATIC_CHECKS_BUILD)/flat_timing_bad
	mkdir -p $(STATIC_CHECKS_BUILD)/flat_timing_bad
	sed 's/-name clk -period 7.2338/-name clk -period 3.6169/' constraints/ginan_prd_func.sdc \
	    > $(STATIC_CHECKS_BUILD)/flat_timing_bad/half_period.sdc
	grep -q -- '-period 3.6169' $(STATIC_CHECKS_BUILD)/flat_timing_bad/half_period.sdc
	! $(call flat_session,func,slow,$(STATIC_CHECKS_BUILD)/flat_timing_bad/half_period.sdc,$(STATIC_CHECKS_BUILD)/flat_timing_bad)
	grep -E '^(ginan|FAIL)' $(STATIC_CHECKS_BUILD)/flat_timing_bad/func_slow.log
	grep -q '^FAIL: setup slack -' $(STATIC_CHECKS_BUILD)/flat_timing_bad/func_slow.log
	mkdir -p $(STATIC_CHECKS_BUILD)/flat_timing_bad/no_spef
	! $(call flat_session,func,slow,constraints/ginan_prd_func.sdc,$(STATIC_CHECKS_BUILD)/flat_timing_bad/no_spef,$(no_spef))
	grep 'is missing' $(STATIC_CHECKS_BUILD)/flat_timing_bad/no_spef/func_slow.log
	tie=$(call spare_tie,$(CHECK_TOP)/final.v); \
	$(call moved_clock,$$tie,$(CHECK_TOP)/final.v,$(STATIC_CHECKS_BUILD)/flat_timing_bad/clock_tied.v)
	mkdir -p $(STATIC_CHECKS_BUILD)/flat_timing_bad/clock_tied
	! $(call flat_session,func,slow,constraints/ginan_prd_func.sdc,$(STATIC_CHECKS_BUILD)/flat_timing_bad/clock_tied,$(tied_clock))
	grep -E '^(ginan|FAIL)' $(STATIC_CHECKS_BUILD)/flat_timing_bad/clock_tied/func_slow.log
	grep -q -E "^FAIL: check_setup: unclocked register/latch pin [^ ]+/CLK, not a spare flop on its group's ties \(not named" \
	    $(STATIC_CHECKS_BUILD)/flat_timing_bad/clock_tied/func_slow.log
	@echo "check-flat-timing failed on all three bad inputs, as it must"

# Each level alone, for comparison with the flat figures: the partition on its own constraints, and the top on
# the routed partition's timing views. These sessions report and judge nothing.
flat_level_alone = TOP=ginan_antenna BLOCK_INSTANCES= TOP_NETLIST=$(CHECK_PARTITION)/final.v \
	TOP_SPEF=$(CHECK_PARTITION)/final.spef TOP_SIGNOFF=$(call signoff_for,ginan_antenna,$(CHECK_PARTITION))
flat_top_alone = BLOCK_INSTANCES= LIB_FILES="$(CHECK_LIBS_$(1)) $(CHECK_PARTITION)/routed/ginan_antenna_$(1).lib"
flat_levels = $(STATIC_CHECKS_BUILD)/flat_timing_levels
define flat_level_run
$(call flat_session,$(1),$(2),constraints/ginan_antenna_$(1).sdc,$(flat_levels)/ginan_antenna,$(flat_level_alone)) \
    || true; \
$(call flat_session,$(1),$(2),constraints/ginan_prd_$(1).sdc,$(flat_levels)/ginan_prd,$(call flat_top_alone,$(2))) \
    || true; \
grep -h -E '^(ginan|FAIL)' $(flat_levels)/*/$(1)_$(2).log || true;
endef

flat-timing-levels:
	rm -rf $(flat_levels)
	mkdir -p $(flat_levels)/ginan_antenna $(flat_levels)/ginan_prd
	@$(call flat_runs,flat_level_run) true

# Share of flops behind a clock gate, of the whole chip and of each level alone
check-gated-flops:
	$(PYTHON) scripts/gated_flops.py $(addprefix --lib ,$(CHECK_LIBS_slow)) --ungated 8 --each-level \
	    ginan_antenna=$(CHECK_PARTITION)/final.v ginan_prd=$(CHECK_TOP)/final.v

# Bad inputs: the partition with its root clock gate and the transform's gate below it bypassed, and the top with
# its datapath gate bypassed. The top's twin must fail on the top's own share, which binds each level alone. Then the
# partition's first functional flop with its clock on a spare group's low tie, and with its clock open: only spare
# flops are set apart, so both must fail as untraced.
gated_flops_bad = $(STATIC_CHECKS_BUILD)/gated_flops_bad
gated_flops_bypass = perl -0pe 's/(\\$(1)\.u_cell\s+\([^;]*?\.CLK\(([^()]*)\),\s*\.GCLK\()([^()]*)\)\);/$$1)); assign $$3 = $$2;/s \
	or die "no gate $(1)\n"' $(2) > $(3)
gated_flops_one = $(PYTHON) scripts/gated_flops.py $(addprefix --lib ,$(CHECK_LIBS_slow)) ginan_antenna=$(1)
check-gated-flops-bad:
	rm -rf $(gated_flops_bad)
	mkdir -p $(gated_flops_bad)
	$(call gated_flops_bypass,u_root_gate,$(CHECK_PARTITION)/final.v,$(gated_flops_bad)/root_only_bypassed.v)
	$(call gated_flops_bypass,u_transform_gate,$(gated_flops_bad)/root_only_bypassed.v,$(gated_flops_bad)/root_bypassed.v)
	! $(PYTHON) scripts/gated_flops.py $(addprefix --lib ,$(CHECK_LIBS_slow)) \
	    ginan_antenna=$(gated_flops_bad)/root_bypassed.v | tee $(gated_flops_bad)/partition.txt
	grep -q 'below the least share' $(gated_flops_bad)/partition.txt
	$(call gated_flops_bypass,u_datapath_gate,$(CHECK_TOP)/final.v,$(gated_flops_bad)/datapath_bypassed.v)
	! $(PYTHON) scripts/gated_flops.py $(addprefix --lib ,$(CHECK_LIBS_slow)) --each-level \
	    ginan_antenna=$(CHECK_PARTITION)/final.v ginan_prd=$(gated_flops_bad)/datapath_bypassed.v \
	    | tee $(gated_flops_bad)/top.txt
	grep '^FAIL ginan_prd: .*, which binds each level alone' $(gated_flops_bad)/top.txt
	tie=$(call spare_tie,$(CHECK_PARTITION)/final.v); \
	$(call moved_clock,$$tie,$(CHECK_PARTITION)/final.v,$(gated_flops_bad)/clock_tied.v)
	! $(call gated_flops_one,$(gated_flops_bad)/clock_tied.v) | tee $(gated_flops_bad)/clock_tied.txt
	grep -q '^ *1 clocked from cell sg13g2_tielo, without a clock gate' $(gated_flops_bad)/clock_tied.txt
	grep '^FAIL ginan_antenna: untraced clock pins' $(gated_flops_bad)/clock_tied.txt
	$(call moved_clock,,$(CHECK_PARTITION)/final.v,$(gated_flops_bad)/clock_open.v)
	! $(call gated_flops_one,$(gated_flops_bad)/clock_open.v) | tee $(gated_flops_bad)/clock_open.txt
	grep -q '^ *1 clocked from constant, without a clock gate' $(gated_flops_bad)/clock_open.txt
	grep '^FAIL ginan_antenna: untraced clock pins' $(gated_flops_bad)/clock_open.txt
	@echo "check-gated-flops failed on both bypassed gates and both cut clocks, as it must"

# Floorplan and scan targets of the top under the own checks, on its final layout, where the flow's own check reads
# the placed layouts. Fillers and the wiring of routed nets are passed over.
FLOORPLAN_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lef/$(sram).lef) \
                 $(CHECK_PARTITION)/ginan_antenna.lef
floorplan_check = $(PYTHON) scripts/check_floorplan.py $(1) $(2) $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	--outline $(dir $(CHECK_PARTITION))outline.tcl $(3)

.PHONY: check-floorplan
check-floorplan:
	$(call floorplan_check,ginan_prd,$(CHECK_TOP)/final.def)

# Floorplan check's bad input: each placed level with its first chain bypassing the middle flop, which then shifts
# into itself. The chains stay whole, so only the chain count may show the functional flop that is off its chain.
FLOORPLAN_BAD = $(STATIC_CHECKS_BUILD)/floorplan_bad
floorplan_level_ginan_antenna = $(CHECK_PARTITION)
floorplan_level_ginan_prd = $(CHECK_TOP)
define floorplan_bad
$(call floorplan_check,$(1),$(floorplan_level_$(1))/2_place.def,--bypass $(FLOORPLAN_BAD)/$(1).def) \
    | tee $(FLOORPLAN_BAD)/$(1)_bypass.txt
! $(call floorplan_check,$(1),$(FLOORPLAN_BAD)/$(1).def) > $(FLOORPLAN_BAD)/$(1).txt
grep -E '^(set apart|strip:|FAIL|$(1):)' $(FLOORPLAN_BAD)/$(1).txt
grep -F "FAIL  every scan flop in a chain but the spares set apart (1 not, such as \
    $$(sed -n 's/^chain .* bypasses \(.*\), which shifts into itself, written to .*/\1/p' $(FLOORPLAN_BAD)/$(1)_bypass.txt)," \
    $(FLOORPLAN_BAD)/$(1).txt
endef

.PHONY: flow-check-bad
flow-check-bad:
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	$(call floorplan_bad,ginan_antenna)
	$(call floorplan_bad,ginan_prd)
	@echo "the floorplan check failed on the bypassed flop at both levels, as it must"

# Supply pins of the top's abstract, at both ends of every TopMetal2 strap on the west and east edges
CHECK_TOP_LEF = $(CHECK_TOP_VIEWS)/ginan_prd.lef
supply_pins = $(PYTHON) scripts/check_supply_pins.py --layer TopMetal2 --net VDD --net VSS $(1)

.PHONY: check-supply-pins check-supply-pins-bad
check-supply-pins: $(CHECK_TOP_LEF)
	$(call supply_pins,$<)

# Bad input: the first VDD pin on the west edge moved 0.96 um inward, where the straps of release 1.0 ended
check-supply-pins-bad: $(CHECK_TOP_LEF)
	rm -rf $(STATIC_CHECKS_BUILD)/supply_pins_bad
	mkdir -p $(STATIC_CHECKS_BUILD)/supply_pins_bad
	awk '/^  PIN VDD$$/ { pin = 1 } pin && !done && $$1 == "RECT" && $$2 == "0" { sub(/RECT  0 /, "RECT  0.96 "); done = 1 } \
	    { print } END { if (!done) exit 1 }' $< > $(STATIC_CHECKS_BUILD)/supply_pins_bad/ginan_prd.lef
	! $(call supply_pins,$(STATIC_CHECKS_BUILD)/supply_pins_bad/ginan_prd.lef) \
	    | tee $(STATIC_CHECKS_BUILD)/supply_pins_bad/report.txt
	grep -q 'reaches neither the west nor the east edge' $(STATIC_CHECKS_BUILD)/supply_pins_bad/report.txt
	grep -q 'has a pin at one edge only' $(STATIC_CHECKS_BUILD)/supply_pins_bad/report.txt
	@echo "check-supply-pins failed on the moved pin, as it must"

# Supply current density of each level's grid
current_density = $(PYTHON) scripts/current_density.py $(addprefix --lef ,$(STATIC_CHECK_LEFS) $(2)) \
	--def $(CHECK_SIGNOFF)/$(1)/layout/final.def --currents $(3) --net VDD --net VSS

# Each level's currents and grid come from its sign-off run, which must have read the layout under check
check-current-density:
	test "$(call signoff_for,ginan_antenna,$(CHECK_PARTITION))" != none \
	    || { echo "check-current-density: no sign-off run ginan_antenna of $(CHECK_PARTITION)"; exit 1; }
	test "$(call signoff_for,$(CHECK_TOP_RUN),$(CHECK_TOP))" != none \
	    || { echo "check-current-density: no sign-off run $(CHECK_TOP_RUN) of $(CHECK_TOP)"; exit 1; }
	failed=0; \
	$(call current_density,ginan_antenna,,$(CHECK_SIGNOFF)/ginan_antenna/ir) || failed=1; \
	$(call current_density,$(CHECK_TOP_RUN),$(CHECK_PARTITION)/routed/ginan_antenna.lef,$(CHECK_SIGNOFF)/$(CHECK_TOP_RUN)/ir) \
	    || failed=1; \
	exit $$failed

# Bad input: the partition's currents with the first Metal1 segment at 10 mA
check-current-density-bad:
	rm -rf $(STATIC_CHECKS_BUILD)/current_density_bad
	mkdir -p $(STATIC_CHECKS_BUILD)/current_density_bad
	cp $(CHECK_SIGNOFF)/ginan_antenna/ir/VDD.current.csv $(CHECK_SIGNOFF)/ginan_antenna/ir/VSS.current.csv \
	    $(STATIC_CHECKS_BUILD)/current_density_bad/
	awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.0e-02"; done = 1 } 1' \
	    $(CHECK_SIGNOFF)/ginan_antenna/ir/VDD.current.csv > $(STATIC_CHECKS_BUILD)/current_density_bad/VDD.current.csv
	! $(call current_density,ginan_antenna,,$(STATIC_CHECKS_BUILD)/current_density_bad) \
	    | tee $(STATIC_CHECKS_BUILD)/current_density_bad/report.txt
	grep -q 'OVER' $(STATIC_CHECKS_BUILD)/current_density_bad/report.txt
	@echo "check-current-density failed on the raised current, as it must"

# Hand-off SDCs
# Each handed SDC must be plain SDC, one command a line with literal arguments, which the session checks line by line
# first. It is then read in a plain sta session, without the sign-off command and with Tcl's source disabled, on the
# handed netlist, the Liberty of its corner and sign-off's SPEF. Its setup and hold WNS must match sign-off's figures
# of that mode and corner.
.PHONY: check-handoff-sdc check-handoff-sdc-bad
CHECK_HANDOFF = build/handoff
HANDOFF_SDC_TOLERANCE = 0.002
HANDOFF_SDC_RUNS = $(foreach level,ginan_antenna ginan_prd,$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	$(level):$(mode):$(corner))))
CHECK_LIBS_typ = $(call check_libs,typ_1p20V_25C,typ_1p20V_25C)
signoff_corner_slow = slow_1p08V_125C
signoff_corner_typ = typ_1p20V_25C
signoff_corner_fast = fast_1p32V_m40C
signoff_run_ginan_antenna = ginan_antenna
signoff_run_ginan_prd = $(CHECK_TOP_RUN)
handoff_source_ginan_antenna = $(CHECK_PARTITION)
handoff_source_ginan_prd = $(CHECK_TOP)

# One session: level, mode, corner, SDC, log
define handoff_sdc_session
TOP=$(1) MODE=$(2) CORNER=$(3) SIGNOFF_CORNER=$(signoff_corner_$(3)) SDC=$(4) TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	LIB_FILES="$(CHECK_LIBS_$(3)) $(if $(filter ginan_prd,$(1)),$(CHECK_HANDOFF)/ginan_antenna/ginan_antenna_$(3).lib)" \
	NETLIST=$(CHECK_HANDOFF)/$(1)/$(1).v SPEF=$(CHECK_HANDOFF)/$(1)/$(1)_$(signoff_corner_$(3)).spef \
	REPORT=$(CHECK_SIGNOFF)/$(signoff_run_$(1))/report.json \
	$(STA) -threads $(CHECK_THREADS) -no_splash -exit scripts/handoff_sdc_timing.tcl > $(5) 2>&1
endef

handoff_sdc_log = $(STATIC_CHECKS_BUILD)/handoff_sdc/$(1)_$(2)_$(3).log
define handoff_sdc_run
status=0; \
$(call handoff_sdc_session,$(1),$(2),$(3),$(CHECK_HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$(call handoff_sdc_log,$(1),$(2),$(3))) \
    || status=1; \
grep -E '^(ginan|FAIL)' $(call handoff_sdc_log,$(1),$(2),$(3)) || status=1; \
grep -q -E '^$(1) $(2) $(3): plain SDC check, [1-9][0-9]* commands in [0-9]+ lines, 0 refused$$' \
    $(call handoff_sdc_log,$(1),$(2),$(3)) || { echo "$(1) $(2) $(3): not plain SDC, or no verdict of the plain SDC check in the session's log"; status=1; }; \
grep -q -E '^$(1) $(2) $(3): setup WNS sign-off [-0-9.]+ plain [-0-9.]+ ns difference [-+0-9.]+ ps, hold WNS sign-off [-0-9.]+ plain [-0-9.]+ ns difference [-+0-9.]+ ps$$' \
    $(call handoff_sdc_log,$(1),$(2),$(3)) || { echo "$(1) $(2) $(3): no figures in the session's log"; status=1; }; \
test $$status = 0 || failed=1;
endef
handoff_sdc_runs = $(foreach run,$(HANDOFF_SDC_RUNS),\
	$(call $(1),$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run)))))

# The handed netlists must be those of the levels under check, or sign-off's figures belong to another layout.
check-handoff-sdc:
	rm -rf $(STATIC_CHECKS_BUILD)/handoff_sdc
	mkdir -p $(STATIC_CHECKS_BUILD)/handoff_sdc
	$(foreach level,ginan_antenna ginan_prd,cmp $(CHECK_HANDOFF)/$(level)/$(level).v $(handoff_source_$(level))/final.v \
	    || { echo "check-handoff-sdc: the handed $(level).v is not $(handoff_source_$(level))/final.v"; exit 1; }; )
	@failed=0; $(call handoff_sdc_runs,handoff_sdc_run) exit $$failed

# Bad inputs: the committed SDC, which sources the sign-off command's helper, a handed SDC with 30 ps more setup
# uncertainty, and a handed SDC whose clock period is a Tcl variable. The variable times exactly as the number does,
# so only the plain SDC check may fail on it.
handoff_sdc_bad = $(STATIC_CHECKS_BUILD)/handoff_sdc_bad
check-handoff-sdc-bad:
	rm -rf $(handoff_sdc_bad)
	mkdir -p $(handoff_sdc_bad)
	! $(call handoff_sdc_session,ginan_antenna,func,slow,constraints/ginan_antenna_func.sdc,$(handoff_sdc_bad)/committed.log)
	grep FAIL $(handoff_sdc_bad)/committed.log
	grep -q "ginan_antenna_func.sdc:$$(grep -n '^source ' constraints/ginan_antenna_func.sdc | cut -d: -f1): source is not a plain SDC command" \
	    $(handoff_sdc_bad)/committed.log
	grep -q 'source is disabled in this session: source /opt/signoff/sdc.tcl' $(handoff_sdc_bad)/committed.log
	sed 's/^set_clock_uncertainty -setup 0.22 /set_clock_uncertainty -setup 0.25 /' \
	    $(CHECK_HANDOFF)/ginan_antenna/ginan_antenna_func_slow.sdc > $(handoff_sdc_bad)/uncertainty.sdc
	grep -q -- '-setup 0.25 ' $(handoff_sdc_bad)/uncertainty.sdc
	! $(call handoff_sdc_session,ginan_antenna,func,slow,$(handoff_sdc_bad)/uncertainty.sdc,$(handoff_sdc_bad)/uncertainty.log)
	grep FAIL $(handoff_sdc_bad)/uncertainty.log
	grep -q 'setup WNS differs from sign-off' $(handoff_sdc_bad)/uncertainty.log
	sed -e 's/^create_clock -name clk -period 7.2338 /set period 7.2338\ncreate_clock -name clk -period $$period /' \
	    $(CHECK_HANDOFF)/ginan_antenna/ginan_antenna_func_slow.sdc > $(handoff_sdc_bad)/variable.sdc
	grep -q -- '-period $$period ' $(handoff_sdc_bad)/variable.sdc
	! $(call handoff_sdc_session,ginan_antenna,func,slow,$(handoff_sdc_bad)/variable.sdc,$(handoff_sdc_bad)/variable.log)
	grep FAIL $(handoff_sdc_bad)/variable.log
	grep -q -E 'variable.sdc:[0-9]+: set is not a plain SDC command: set period 7.2338$$' $(handoff_sdc_bad)/variable.log
	grep -q -E 'variable.sdc:[0-9]+: not plain SDC, variable in \$$period: ' $(handoff_sdc_bad)/variable.log
	! grep -q 'WNS differs' $(handoff_sdc_bad)/variable.log
	@echo "check-handoff-sdc failed on all three bad inputs, as it must"

# Hand-off views
# The top's Liberty of each corner against sta on the routed netlist and sign-off's parasitics of that corner, one
# session a corner, side by side. The tables are read at no load outside the block and at two port transitions: 0, as
# write_timing_model saw the ports, and 0.174 ns, as a chip's driver gives. Both are index points of the kit's slew
# axes, which the model writer takes for its own, but the writer leaves 0.174 ns out of some tables, which are then
# read between their points (release 1.3: 56 of the top's 211 slow tables; tools/README.rst, "Timing model writer").
# The tolerances cover how far the model writer's timer and sta fall apart on the same parasitics: up to 1.4 ps on
# setup and hold, 0.4 ps on clock insertion and 3 ps on the earliest clock to output, with up to 12.9 ps more on the
# latest, which the writer adds (run record Hand-off views against sign-off's parasitics). An arc outside them, a
# missing arc or pin and an unread table fail. The LEF of each level is held to the pin shapes and labels of its GDS.
VIEWS_DIR ?= $(CHECK_TOP_VIEWS)
VIEWS_FLOW_LIB ?= $(CHECK_TOP)/views_flow/ginan_prd_slow.lib
VIEWS_BUILD = $(STATIC_CHECKS_BUILD)/views
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_SLEWS = 0 0.174
VIEWS_TOLERANCES = setup=0.003 hold=0.003 clock_tree_min=0.003 clock_tree_max=0.003 output_min=0.005 \
                   output_max=0.005:0.015
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_typ = typ_1p20V_25C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_LIBS = $(foreach corner,slow typ fast,$(VIEWS_DIR)/ginan_prd_$(corner).lib)

.PHONY: check-views check-views-bad

# One sta session: corner, report
define views_session
CORNER=$(1) PORT_SLEWS="$(VIEWS_SLEWS)" SDC=constraints/ginan_prd_func.sdc REPORT=$(2) \
	LIB_FILES="$(CHECK_LIBS_$(1)) $(CHECK_PARTITION)/routed/ginan_antenna_$(1).lib" TOP_NETLIST=$(CHECK_TOP)/final.v \
	SPEF=$(CHECK_SIGNOFF)/$(CHECK_TOP_RUN)/parasitics/$(VIEWS_CORNER_$(1)).spef \
	$(STA) -threads 1 -no_splash -exit scripts/view_timing.tcl > $(basename $(2)).log 2>&1
endef

views_compare = $(PYTHON) scripts/check_view_timing.py --cell ginan_prd --liberty $(1) --measured $(2) \
	$(addprefix --tolerance ,$(VIEWS_TOLERANCES))

views_abstract = $(VIEWS_PYTHON) scripts/check_abstract.py --cell $(1) --lef $(2) --gds $(3)/final.gds \
	--netlist $(3)/final.v --map $(CHECK_PLATFORM)/sg13g2.map --power VDD --ground VSS

check-views: $(VIEWS_LIBS) $(VIEWS_DIR)/ginan_prd.lef
	rm -rf $(VIEWS_BUILD)
	mkdir -p $(VIEWS_BUILD)
	test "$(call signoff_for,$(CHECK_TOP_RUN),$(CHECK_TOP))" != none \
	    || { echo "check-views: no sign-off run $(CHECK_TOP_RUN) of $(CHECK_TOP)"; exit 1; }
	$(foreach corner,slow typ fast,$(call views_session,$(corner),$(VIEWS_BUILD)/timing_$(corner).txt) & ) wait
	@failed=0; \
	for corner in slow typ fast; do \
	    grep -h '^view_timing:' $(VIEWS_BUILD)/timing_$$corner.log && failed=1; \
	    $(call views_compare,$(VIEWS_DIR)/ginan_prd_$$corner.lib,$(VIEWS_BUILD)/timing_$$corner.txt) \
	        > $(VIEWS_BUILD)/compare_$$corner.txt || failed=1; \
	    grep -v '^FAIL: outside' $(VIEWS_BUILD)/compare_$$corner.txt || true; \
	    grep -m 5 '^FAIL: outside' $(VIEWS_BUILD)/compare_$$corner.txt || true; \
	done; \
	$(call views_abstract,ginan_prd,$(VIEWS_DIR)/ginan_prd.lef,$(CHECK_TOP)) || failed=1; \
	$(call views_abstract,ginan_antenna,$(CHECK_PARTITION)/routed/ginan_antenna.lef,$(CHECK_PARTITION)) || failed=1; \
	exit $$failed

# Bad inputs: the top's slow model from the flow's own extraction, and the top's LEF with the first shape of ring_clk
# moved 2 um east
check-views-bad: $(VIEWS_FLOW_LIB) $(VIEWS_DIR)/ginan_prd.lef
	rm -rf $(VIEWS_BUILD)_bad
	mkdir -p $(VIEWS_BUILD)_bad
	$(call views_session,slow,$(VIEWS_BUILD)_bad/timing_slow.txt)
	! $(call views_compare,$(VIEWS_FLOW_LIB),$(VIEWS_BUILD)_bad/timing_slow.txt) | tee $(VIEWS_BUILD)_bad/compare_slow.txt
	grep '^FAIL: outside tolerance: clock_tree_max clk to clk rise' $(VIEWS_BUILD)_bad/compare_slow.txt
	awk '/^  PIN ring_clk$$/ { pin = 1 } pin && !done && $$1 == "RECT" { $$2 += 2; $$4 += 2; $$0 = "        " $$0; done = 1 } \
	    /^  END ring_clk$$/ { pin = 0 } 1' $(VIEWS_DIR)/ginan_prd.lef > $(VIEWS_BUILD)_bad/moved_pin.lef
	! cmp -s $(VIEWS_DIR)/ginan_prd.lef $(VIEWS_BUILD)_bad/moved_pin.lef
	! $(call views_abstract,ginan_prd,$(VIEWS_BUILD)_bad/moved_pin.lef,$(CHECK_TOP)) | tee $(VIEWS_BUILD)_bad/abstract.txt
	grep '^FAIL: LEF shape of pin ring_clk on .* has no GDS pin shape with that label' $(VIEWS_BUILD)_bad/abstract.txt
	@echo "check-views failed on both bad inputs, as it must"

# Spare cells of each level's final layout
.PHONY: check-spares check-spares-bad
SPARES_BUILD = $(STATIC_CHECKS_BUILD)/spares
SPARE_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lef/$(sram).lef)
SPARE_PARTITION_LEF = $(CHECK_PARTITION)/routed/ginan_antenna.lef
spare_cells = $(PYTHON) scripts/spare_cells.py $(addprefix --lef ,$(SPARE_LEFS) $(2)) $(1)

# One level: layout, extra LEF, log. The log must end in the check's own verdict.
define spare_run
$(call spare_cells,$(1),$(2)) > $(3) 2>&1 || status=1; \
grep -v -E '^(group g[0-9]+ complete|  )' $(3) || true; \
tail -n 1 $(3) | grep -q '^SPARE CELLS PASS ' || status=1;
endef

check-spares:
	rm -rf $(SPARES_BUILD)
	mkdir -p $(SPARES_BUILD)
	@status=0; \
	$(call spare_run,$(CHECK_PARTITION)/final.def,,$(SPARES_BUILD)/ginan_antenna.log) \
	$(call spare_run,$(CHECK_TOP)/final.def,$(SPARE_PARTITION_LEF),$(SPARES_BUILD)/ginan_prd.log) \
	exit $$status

# Bad inputs, each from a good layout: a spare NAND's output joined to the partition's first functional net, the
# top with its strip's groups removed (components, tie nets and group members), and one spare NAND input of the
# partition taken off its tie net. Then the top with one scan-enable load moved from one buffer's net to another's
# that has 7, which must stand at 8 loads.
spares_bad = $(STATIC_CHECKS_BUILD)/spares_bad
define spares_strip_removal
perl -0777 -p \
    -e 'my @west = sort { $$a <=> $$b } /\n *- \S+ ginan_antenna [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) /g;' \
    -e 'die "no partition\n" unless @west;' \
    -e 'my %strip;' \
    -e 'while (/\n *- spare_(g\d+)_[a-z]+\d+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) /g) { $$strip{$$1} = 1 if $$2 < $$west[0] }' \
    -e 'die "no spare group in the strip\n" unless %strip;' \
    -e 'my $$cells = s/\n *- spare_(g\d+)_[a-z]+\d+ [^;]*;(?=\n)/$$strip{$$1} ? "" : $$&/ge;' \
    -e 'my $$nets = s/\n *- spare_(g\d+)_(?:low|high) [^;]*;(?=\n)/$$strip{$$1} ? "" : $$&/ge;' \
    -e '$$cells -= () = /\n *- spare_g\d+_[a-z]+\d+ /g;' \
    -e '$$nets -= () = /\n *- spare_g\d+_(?:low|high) /g;' \
    -e 's/\( spare_(g\d+)_[a-z]+\d+ \S+ \) ?/$$strip{$$1} ? "" : $$&/ge;' \
    -e 's/(?<=\s)spare_(g\d+)_[a-z]+\d+(?=\s)/$$strip{$$1} ? "" : $$&/ge;' \
    -e 's/\nCOMPONENTS (\d+) ;/"\nCOMPONENTS " . ($$1 - $$cells) . " ;"/e;' \
    -e 's/\nNETS (\d+) ;/"\nNETS " . ($$1 - $$nets) . " ;"/e;' \
    -e 'print STDERR "removed groups " . join(" ", sort keys %strip) . ": $$cells cells, $$nets nets\n";' \
    $(1) > $(2)
endef

check-spares-bad:
	rm -rf $(spares_bad)
	mkdir -p $(spares_bad)
	nand=$$(grep -m 1 -o -E '^ *- spare_g[0-9]+_nand0 ' $(CHECK_PARTITION)/final.def | awk '{ print $$2 }'); \
	test -n "$$nand"; \
	perl -p -e 'if ($$nets && !$$done && /^ *- (?!spare_)\S+ \(/) { s/^( *- \S+ )/$$1( '"$$nand"' Y ) /; $$done = 1 }' \
	    -e '$$nets = 1 if /^NETS \d+ ;/; END { exit !$$done }' $(CHECK_PARTITION)/final.def > $(spares_bad)/output_used.def
	! $(call spare_cells,$(spares_bad)/output_used.def) > $(spares_bad)/output_used.log 2>&1
	grep -E '^FAIL: (spare output|functional net)' $(spares_bad)/output_used.log
	tail -n 1 $(spares_bad)/output_used.log | grep '^SPARE CELLS FAIL '
	$(call spares_strip_removal,$(CHECK_TOP)/final.def,$(spares_bad)/strip_removed.def)
	! $(call spare_cells,$(spares_bad)/strip_removed.def,$(SPARE_PARTITION_LEF)) > $(spares_bad)/strip_removed.log 2>&1
	grep -E '^FAIL: (distance|the strip)' $(spares_bad)/strip_removed.log
	grep -q -E '^FAIL: distance [0-9.]+ um from .* is over 250 um$$' $(spares_bad)/strip_removed.log
	tail -n 1 $(spares_bad)/strip_removed.log | grep '^SPARE CELLS FAIL '
	perl -pe 'if (!$$done && s/\( (spare_g\d+_nand0) A \) ?//) { $$done = 1 } END { exit !$$done }' \
	    $(CHECK_PARTITION)/final.def > $(spares_bad)/input_floating.def
	! $(call spare_cells,$(spares_bad)/input_floating.def) > $(spares_bad)/input_floating.log 2>&1
	grep -E '^FAIL: spare input spare_g[0-9]+_nand0 A is on no net$$' $(spares_bad)/input_floating.log
	tail -n 1 $(spares_bad)/input_floating.log | grep '^SPARE CELLS FAIL '
	$(call spares_eight_loads,$(CHECK_TOP)/final.def,$(spares_bad)/eight_loads.def)
	! $(call spare_cells,$(spares_bad)/eight_loads.def,$(SPARE_PARTITION_LEF)) > $(spares_bad)/eight_loads.log 2>&1
	grep -E '^FAIL: 1 nets drive 8 loads or more' $(spares_bad)/eight_loads.log
	tail -n 1 $(spares_bad)/eight_loads.log | grep '^SPARE CELLS FAIL '
	@echo "check-spares failed on all four bad inputs, as it must"

# The scan-enable nets of the layout's buffers carry SCE pins alone, so every pin moved is a load
define spares_eight_loads
perl -0777 -p \
    -e 'my ($$from, $$to, $$pin);' \
    -e 'while (/\n *- (\S+) ((?:\( [^()]+ \)\s*)+)\+/g) {' \
    -e '    my $$net = $$1;' \
    -e '    my @pins = $$2 =~ /\( (\S+ \S+) \)/g;' \
    -e '    my @loads = grep { / SCE$$/ } @pins;' \
    -e '    next if "@pins" =~ /spare_/ or @pins != @loads + 1 or "@pins" !~ / X\b/;' \
    -e '    if (!defined $$to && @loads == 7) { $$to = $$net }' \
    -e '    elsif (!defined $$from && @loads >= 2) { ($$from, $$pin) = ($$net, $$loads[0]) }' \
    -e '}' \
    -e 'die "no scan-enable nets to move a load between\n" unless defined $$to && defined $$from;' \
    -e 's/(\n *- \Q$$from\E [^;]*?)\( \Q$$pin\E \) ?/$$1/ or die "no $$pin on $$from\n";' \
    -e 's/(\n *- \Q$$to\E )/$$1( $$pin ) / or die "no net $$to\n";' \
    -e 'print STDERR "moved $$pin from $$from to $$to\n";' \
    $(1) > $(2)
endef

# Cases of the sky130 comparison
# Every listed case must have its folder, or the comparison fails ahead of its first simulation.
.PHONY: sky130-cases
sky130-cases:
	@test -n "$(GATE_CASES)" || { echo "check-sky130: no case listed"; exit 1; }
	@missing=""; \
	for case in $(GATE_CASES); do test -d $(GATE_CASES_DIR)/$$case || missing="$$missing $$case"; done; \
	test -z "$$missing" || { echo "check-sky130: no folder in $(GATE_CASES_DIR) for the listed case$$missing"; exit 1; }

$(GATE)/stream/sources.sha256 check-sky130 check-sky130-bad: sky130-cases
