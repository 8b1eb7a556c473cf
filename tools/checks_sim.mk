# Scan shift and four-state reset simulations of the routed netlists, and the root clock gate check on the RTL,
# included by the top Makefile

SIM ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1800
CHECKS_BUILD = $(BUILD)/checks

# Routed netlists. The top's netlist instantiates the partition, whose contents come from the partition's own.
ANTENNA_NETLIST ?= $(BUILD)/flow/ginan_antenna/final.v
PRD_NETLIST ?= $(CHECK_TOP)/final.v

# Testbenches of the design that the top was built from
SIM_BENCHES ?= $(CHECK_TREE)/tb/scan

# Kit cell and SRAM models, read from the kit
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MACROS = $(foreach macro,1P_256x64 1P_64x64 2P_256x32 1P_256x48,$(SIM_SRAMS)/RM_IHPSG13_$(macro)_c2_bm_bist.v)
SIM_MODELS = $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
             $(SIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SIM_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SIM_MACROS)
CHAIN_MODELS = $(addprefix --model ,$(SIM_CELLS)/sg13g2_stdcell.v $(SIM_MACROS))

# Netlist simulation: folder, top, sources, defines. The netlist runs from X with the cells' timing off.
netlist_sim = { printf '%s\n' -nospecify +define+FUNCTIONAL +incdir+$1 $(addprefix +define+,$4) $(SIM_MODELS) $3 \
                > $1/files.f; status=0; \
                timeout $(SIM_TIMEOUT) $(SIM) sim -f $1/files.f --top $2 --threads $(SIM_THREADS) --seed 1 \
                > $1/sim.log 2>&1 || status=$$?; \
                grep -v ': warning: ' $1/sim.log || true; \
                test $$status -ne 124 || echo "$2 did not finish within $(SIM_TIMEOUT) s"; \
                test $$status -eq 0 || { echo "$2 failed with status $$status"; false; }; }

# Chains of one level: folder, top, netlists, expected clocks
scan_chains = $(PYTHON) scripts/scan_chains.py $3 --top $2 $(CHAIN_MODELS) $4 \
              --include $1/scan_chains.svh --json $1/chains.json | tee $1/chains.log

SCAN_BUILD = $(CHECKS_BUILD)/scan
RESET_BUILD = $(CHECKS_BUILD)/reset
PRD_CLOCKS = --clocks clk ring_clk --chain-clock 19=ring_clk

.PHONY: check-scan check-scan-antenna check-scan-prd check-reset check-scan-bad check-reset-bad
.PHONY: check-root-gates check-root-gates-bad

check-scan: check-scan-antenna check-scan-prd

# Partition alone, four chains
check-scan-antenna:
	rm -rf $(SCAN_BUILD)/ginan_antenna
	mkdir -p $(SCAN_BUILD)/ginan_antenna
	cp $(ANTENNA_NETLIST) $(SCAN_BUILD)/ginan_antenna/ginan_antenna.v
	trace=0; simulation=0; \
	$(call scan_chains,$(SCAN_BUILD)/ginan_antenna,ginan_antenna,$(SCAN_BUILD)/ginan_antenna/ginan_antenna.v) \
	    || trace=1; \
	$(call netlist_sim,$(SCAN_BUILD)/ginan_antenna,scan_shift_tb,$(SCAN_BUILD)/ginan_antenna/ginan_antenna.v \
	    $(SIM_BENCHES)/scan_shift_tb.sv) || simulation=1; \
	test $$trace$$simulation = 00 && grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/ginan_antenna/sim.log

# Top with the four partitions, twenty chains at its ports. The lengths come from the netlist's own chains, so an
# ECO's spare flop stitched into a chain is shifted through with it.
check-scan-prd:
	rm -rf $(SCAN_BUILD)/ginan_prd
	mkdir -p $(SCAN_BUILD)/ginan_prd
	cp $(PRD_NETLIST) $(SCAN_BUILD)/ginan_prd/ginan_prd.v
	cp $(ANTENNA_NETLIST) $(SCAN_BUILD)/ginan_prd/ginan_antenna.v
	trace=0; simulation=0; \
	$(call scan_chains,$(SCAN_BUILD)/ginan_prd,ginan_prd,$(SCAN_BUILD)/ginan_prd/ginan_prd.v \
	    $(SCAN_BUILD)/ginan_prd/ginan_antenna.v,$(PRD_CLOCKS)) || trace=1; \
	$(call netlist_sim,$(SCAN_BUILD)/ginan_prd,scan_shift_tb,$(SCAN_BUILD)/ginan_prd/ginan_antenna.v \
	    $(SCAN_BUILD)/ginan_prd/ginan_prd.v $(SIM_BENCHES)/scan_shift_tb.sv,SCAN_TOP) || simulation=1; \
	test $$trace$$simulation = 00 && grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/ginan_prd/sim.log

# Top from all X through both resets
check-reset:
	rm -rf $(RESET_BUILD)/ginan_prd
	mkdir -p $(RESET_BUILD)/ginan_prd
	cp $(PRD_NETLIST) $(RESET_BUILD)/ginan_prd/ginan_prd.v
	cp $(ANTENNA_NETLIST) $(RESET_BUILD)/ginan_prd/ginan_antenna.v
	$(call netlist_sim,$(RESET_BUILD)/ginan_prd,reset_x_tb,$(RESET_BUILD)/ginan_prd/ginan_antenna.v \
	    $(RESET_BUILD)/ginan_prd/ginan_prd.v $(SIM_BENCHES)/reset_x_tb.sv)
	grep -q '^RESET X PASS' $(RESET_BUILD)/ginan_prd/sim.log

# Bad inputs, each of which the checks must fail. Chain 1 of the partition is cut at its middle flop: the chain
# trace must stop at the tie, and the simulation with the intact netlist's lengths must not get the pattern back.
# Chain 2 bypasses its middle flop, so the chain is whole and that functional flop is on no chain. The first spare
# flop has its D on its group's high tie, so it must not be set apart and is on no chain either.
check-scan-bad:
	rm -rf $(SCAN_BUILD)/bad
	mkdir -p $(SCAN_BUILD)/bad/trace $(SCAN_BUILD)/bad/bypass $(SCAN_BUILD)/bad/spare
	cp $(ANTENNA_NETLIST) $(SCAN_BUILD)/bad/intact.v
	$(PYTHON) scripts/scan_chains.py $(SCAN_BUILD)/bad/intact.v --top ginan_antenna $(CHAIN_MODELS) \
	    --include $(SCAN_BUILD)/bad/scan_chains.svh --cut 1 $(SCAN_BUILD)/bad/cut.v \
	    --bypass 2 $(SCAN_BUILD)/bad/bypassed.v --untie-spare $(SCAN_BUILD)/bad/spare_untied.v \
	    > $(SCAN_BUILD)/bad/intact.log
	grep -E '^(Cut|Chain|spare_|set apart)' $(SCAN_BUILD)/bad/intact.log
	if $(call scan_chains,$(SCAN_BUILD)/bad/bypass,ginan_antenna,$(SCAN_BUILD)/bad/bypassed.v); then \
	    echo "BAD INPUT PASSED: the chain trace accepted a chain that bypasses a flop"; exit 1; fi
	bypassed=$$(sed -n 's/^Chain 2 bypasses \(.*\), written to .*/\1/p' $(SCAN_BUILD)/bad/intact.log); \
	test -n "$$bypassed"; \
	grep -E '^FAULT 1 of [0-9]+ scan flops are on no chain, such as ' $(SCAN_BUILD)/bad/bypass/chains.log \
	    | grep -F "such as $$bypassed"
	if $(call scan_chains,$(SCAN_BUILD)/bad/spare,ginan_antenna,$(SCAN_BUILD)/bad/spare_untied.v); then \
	    echo "BAD INPUT PASSED: the chain trace set apart a spare flop whose D is off its tie"; exit 1; fi
	grep -E '^FAULT spare_g[0-9]+_flop[0-9]+ is named as a spare flop but not set apart: D on spare_g[0-9]+_high, not ' \
	    $(SCAN_BUILD)/bad/spare/chains.log
	grep -q -E '^FAULT 1 of [0-9]+ scan flops are on no chain, such as spare_g[0-9]+_flop[0-9]+$$' \
	    $(SCAN_BUILD)/bad/spare/chains.log
	if $(call scan_chains,$(SCAN_BUILD)/bad/trace,ginan_antenna,$(SCAN_BUILD)/bad/cut.v); then \
	    echo "BAD INPUT PASSED: the chain trace accepted a cut chain"; exit 1; fi
	grep -q '^FAULT chain 1: scan_out\[1\] traces back to constant' $(SCAN_BUILD)/bad/trace/chains.log
	if $(call netlist_sim,$(SCAN_BUILD)/bad,scan_shift_tb,$(SCAN_BUILD)/bad/cut.v $(SIM_BENCHES)/scan_shift_tb.sv); then \
	    echo "BAD INPUT PASSED: the shift simulation accepted a cut chain"; exit 1; fi
	grep -q 'chain 1 never gives the pattern back' $(SCAN_BUILD)/bad/sim.log
	grep -q 'SCAN SHIFT FAIL: 1 of 4 chains' $(SCAN_BUILD)/bad/sim.log
	@echo "Both checks failed on the cut chain, and the chain trace on the bypassed flop and the untied spare, as expected."

# The report queue's first occupancy flop, which drives rpt_valid, loses its reset
check-reset-bad:
	rm -rf $(RESET_BUILD)/bad
	mkdir -p $(RESET_BUILD)/bad
	cp $(ANTENNA_NETLIST) $(RESET_BUILD)/bad/ginan_antenna.v
	cp $(PRD_NETLIST) $(RESET_BUILD)/bad/intact.v
	sed -e "/ .u_report_queue.occupied.0.[$$]/,/;/ s/[.]RESET_B([^)]*)/.RESET_B(1'b1)/" $(RESET_BUILD)/bad/intact.v \
	    > $(RESET_BUILD)/bad/ginan_prd.v
	test "$$(diff $(RESET_BUILD)/bad/intact.v $(RESET_BUILD)/bad/ginan_prd.v | grep -c '^>')" -eq 1
	if $(call netlist_sim,$(RESET_BUILD)/bad,reset_x_tb,$(RESET_BUILD)/bad/ginan_antenna.v \
	    $(RESET_BUILD)/bad/ginan_prd.v $(SIM_BENCHES)/reset_x_tb.sv); then \
	    echo "BAD INPUT PASSED: the reset simulation accepted a flop without reset"; exit 1; fi
	grep -q 'rpt_valid is unknown after the reset' $(RESET_BUILD)/bad/sim.log
	@echo "The reset check failed on the flop without reset, as expected."

# Root clock gates of the partitions against the occasion and its roots, in the testbench on the RTL of the design
# that the top was built from. Each run is given with the least number of occasions that it must show, because the
# idle run arms nothing. The runs start in the project's root, below which the testbench reads its cases.
ROOT_GATE_BUILD = $(CHECKS_BUILD)/root_gates
ROOT_GATE_TREE ?= $(CHECK_TREE)
ROOT_GATE_RTL = $(ROOT_GATE_TREE)/$(RTL_PKG) \
                $(filter-out %/$(RTL_PKG),$(sort $(wildcard $(ROOT_GATE_TREE)/rtl/common/*.sv))) \
                $(sort $(wildcard $(ROOT_GATE_TREE)/rtl/ihp/*.sv)) $(sort $(wildcard $(ROOT_GATE_TREE)/rtl/*.sv))
ROOT_GATE_SOURCES = $(ROOT_GATE_RTL) $(addprefix $(ROOT_GATE_TREE)/,tb/ginan_prd_tb.sv tb/gate/root_gate_bench.sv)
ROOT_GATE_MODELS = $(foreach model,$(BENCH_MODELS),$(if $(filter tb/%,$(model)),$(ROOT_GATE_TREE)/$(model),$(model)))
ROOT_GATE_RUNS = idle:0 errors:1 workload:1
ROOT_GATE_BAD_RUNS = idle:0 errors:1

$(ROOT_GATE_BUILD)/sources.sha256: FORCE
	@$(STAMP) $@ --word "$$($(SIM) --version)" $(ROOT_GATE_MODELS) $(ROOT_GATE_SOURCES) \
	    $(addprefix $(ROOT_GATE_TREE)/tests/cases/,idle errors workload)

$(ROOT_GATE_BUILD)/obj/Vroot_gate_bench: $(ROOT_GATE_BUILD)/sources.sha256
	rm -rf $(@D)
	$(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) --top-module root_gate_bench \
	    $(addprefix +define+,$(BENCH_DEFINES)) -Mdir $(@D) $(ROOT_GATE_MODELS) $(ROOT_GATE_SOURCES) \
	    > $(ROOT_GATE_BUILD)/build.log 2>&1 || { tail -n 40 $(ROOT_GATE_BUILD)/build.log; exit 1; }

# One run: folder, bench run, least occasions, further plusargs
root_gate_run = (timeout $(SIM_TIMEOUT) $(ROOT_GATE_BUILD)/obj/Vroot_gate_bench \
                +test=$2 +root_gate_occasions=$3 $4) > $1/$2.log 2>&1

check-root-gates: $(ROOT_GATE_BUILD)/obj/Vroot_gate_bench
	rm -rf $(ROOT_GATE_BUILD)/good
	mkdir -p $(ROOT_GATE_BUILD)/good
	failed=0; \
	for run in $(ROOT_GATE_RUNS); do \
	    test=$${run%:*}; least=$${run#*:}; log=$(ROOT_GATE_BUILD)/good/$$test.log; status=0; start=$$SECONDS; \
	    $(call root_gate_run,$(ROOT_GATE_BUILD)/good,$$test,$$least) || status=$$?; \
	    grep -E '^(BENCH|ROOT GATE|root gate)' $$log || true; \
	    echo "$$test: exit status $$status, $$((SECONDS - start)) s"; \
	    if [ $$status != 0 ] || ! grep -qx 'BENCH PASS' $$log || ! grep -q '^ROOT GATE PASS' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# Bad input: u_antenna0's root gate enable stuck at 1, the mutant that the testbench cannot tell apart
check-root-gates-bad: $(ROOT_GATE_BUILD)/obj/Vroot_gate_bench
	rm -rf $(ROOT_GATE_BUILD)/bad
	mkdir -p $(ROOT_GATE_BUILD)/bad
	for run in $(ROOT_GATE_BAD_RUNS); do \
	    test=$${run%:*}; least=$${run#*:}; log=$(ROOT_GATE_BUILD)/bad/$$test.log; \
	    if $(call root_gate_run,$(ROOT_GATE_BUILD)/bad,$$test,$$least,+root_enable_stuck); then \
	        echo "BAD INPUT PASSED: the root gate check accepted a stuck enable in the $$test run"; exit 1; fi; \
	    grep -E '^ROOT GATE FAIL' $$log | sed -n '1p;$$p'; \
	    grep -q '^u_antenna0.u_root_gate.enable forced to 1' $$log; \
	    grep -q '^ROOT GATE FAIL: u_antenna0 root gate open in cycle' $$log; \
	    if grep -q '^ROOT GATE FAIL: u_antenna[123]' $$log; then \
	        echo "the check blamed a partition other than u_antenna0 in the $$test run"; exit 1; fi; \
	done
	@echo "The root gate check failed on the stuck enable, as expected."
