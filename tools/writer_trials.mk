# Trials of the timing model writer against the views check's miss on the top's slow model (tools/README.rst,
# "Timing model writer"). Each trial writes the top's slow model in a session of its own, from the routed top and
# sign-off's slow parasitics as the flow does, with one change, and holds it to the views check's timing run with the
# views check's own comparison. Needs a build whose make check-views has run; makes nothing else.

WRITER_TRIALS = $(BUILD)/checks/writer_trials
WRITER_MEASURED = $(VIEWS_BUILD)/timing_slow.txt
WRITER_SPEF = $(SIGNOFF_BUILD)/ginan_prd/parasitics/$(SIGNOFF_CORNER_slow).spef
WRITER_LIBS = $(FLOW_LIBS_slow) $(PARTITION_ROUTED)/ginan_antenna_slow.lib
WRITER_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_VIEWS)/ginan_prd_slow.lib \
                $(TOP_VIEWS)/abstract_slow.sdc $(WRITER_SPEF) $(WRITER_MEASURED) $(PARTITION_ROUTED)/ginan_antenna_slow.lib
WRITER_NAMES = as_flow port_transition no_aim inputs_one_by_one no_derate other_writer

# One trial of the flow's session, as one shell command: name, lines added ahead of the writing, constraints
writer_trial = mkdir -p $(WRITER_TRIALS)/$(1) && \
	DESIGN_NAME=ginan_prd RESULTS_DIR=$(TOP_BUILD) SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(3) \
	MACRO_LEFS="$(SRAM_LEFS) $(PARTITION_LEF)" CORNER=slow ABSTRACT_STAGE=final VIEWS_DIR=$(WRITER_TRIALS)/$(1) \
	VIEW_SPEF=$(WRITER_SPEF) LIB_FILES="$(WRITER_LIBS)" TRIAL_TCL=$(2) \
	$(PNR) -exit -no_init -log $(WRITER_TRIALS)/$(1)/abstract_slow.log tools/writer_trials/session.tcl \
	> $(WRITER_TRIALS)/$(1)/session.txt 2>&1

.PHONY: views-writer-trials
views-writer-trials:
	@for input in $(WRITER_INPUTS); do \
	    test -s $$input || { echo "views-writer-trials: $$input is missing (run make check-views first)"; exit 1; }; \
	done
	rm -rf $(WRITER_TRIALS)
	mkdir -p $(WRITER_TRIALS)
	{ cat $(TOP_SDC); echo 'set_input_transition 0.174 [all_inputs]'; } > $(WRITER_TRIALS)/port_transition.sdc
	$(call writer_trial,as_flow,,$(TOP_SDC)) & \
	$(call writer_trial,port_transition,,$(WRITER_TRIALS)/port_transition.sdc) & \
	$(call writer_trial,no_aim,tools/writer_trials/no_aim.tcl,$(TOP_SDC)) & \
	$(call writer_trial,inputs_one_by_one,tools/writer_trials/inputs_one_by_one.tcl,$(TOP_SDC)) & \
	wait
	$(call writer_trial,no_derate,tools/writer_trials/no_derate.tcl,$(TOP_SDC)) & \
	mkdir -p $(WRITER_TRIALS)/other_writer && LIB_FILES="$(WRITER_LIBS)" TOP_NETLIST=$(TOP_BUILD)/final.v \
	    SPEF=$(WRITER_SPEF) SDC=$(TOP_VIEWS)/abstract_slow.sdc MODEL=$(WRITER_TRIALS)/other_writer/ginan_prd_slow.lib \
	    $(STA) -threads 1 -no_splash -exit tools/writer_trials/other_writer.tcl > $(WRITER_TRIALS)/other_writer/session.txt 2>&1 & \
	CORNER=slow PORT_SLEWS="0.0966 0.3294" SDC=$(TOP_SDC) REPORT=$(WRITER_TRIALS)/index_points.txt \
	    LIB_FILES="$(WRITER_LIBS)" TOP_NETLIST=$(TOP_BUILD)/final.v SPEF=$(WRITER_SPEF) \
	    $(STA) -threads 1 -no_splash -exit scripts/view_timing.tcl > $(WRITER_TRIALS)/index_points.log 2>&1 & \
	wait
	# Every session wrote its model, and the timing run at the kept points ended
	for trial in $(WRITER_NAMES); do test -s $(WRITER_TRIALS)/$$trial/ginan_prd_slow.lib || exit 1; done
	! grep -h '^view_timing:' $(WRITER_TRIALS)/index_points.log
	grep -q '^# end' $(WRITER_TRIALS)/index_points.txt
	test "$$(grep -c '^clock_point' $(WRITER_TRIALS)/no_derate/session.txt)" = 8
	for trial in $(WRITER_NAMES); do \
	    $(call views_compare,$(WRITER_TRIALS)/$$trial/ginan_prd_slow.lib,$(WRITER_MEASURED)) \
	        > $(WRITER_TRIALS)/$$trial/compare.txt && status=0 || status=$$?; \
	    echo "exit $$status" >> $(WRITER_TRIALS)/$$trial/compare.txt; \
	done
	@{ echo "# make views-writer-trials: the top's slow model written with one change a trial, held to the views check"; \
	  echo "# flow's model $(TOP_VIEWS)/ginan_prd_slow.lib, timing run $(WRITER_MEASURED)"; \
	  for trial in $(WRITER_NAMES); do \
	    if cmp -s $(WRITER_TRIALS)/$$trial/ginan_prd_slow.lib $(TOP_VIEWS)/ginan_prd_slow.lib; then same="the same as"; \
	    else same="other than"; fi; \
	    echo "$$trial: model $$same the flow's; $$(grep -E '^(view timing|FAIL: [^o])' $(WRITER_TRIALS)/$$trial/compare.txt | tail -n 1)"; \
	    grep -E '^(output_min|output_max|setup|hold) ' $(WRITER_TRIALS)/$$trial/compare.txt | sed 's/^/    /' || true; \
	  done; \
	  echo "tables of the flow's model on the clock transition axis, without and with 0.174 ns:"; \
	  echo "    $$(grep -c 'index_1("0,[^)]*0\.0966,0\.3294' $(TOP_VIEWS)/ginan_prd_slow.lib) without," \
	       "$$(grep -c 'index_1("0,[^)]*0\.174,' $(TOP_VIEWS)/ginan_prd_slow.lib) with"; \
	  echo "the writer's own timer at rpt_data[47], rising, at the constraints' 0.020 pF, no derating:"; \
	  grep -h '^clock_point' $(WRITER_TRIALS)/no_derate/session.txt | sed 's/^/    /'; \
	  echo "the views check's timing run at rpt_data[47], rising, at the kept points and at 0 and 0.174 ns:"; \
	  grep -h 'rpt_data\[47\] clk rise ' $(WRITER_TRIALS)/index_points.txt $(WRITER_MEASURED) | sed 's/^/    /'; \
	} | tee $(WRITER_TRIALS)/summary.txt
