# Lane clock gate test

.PHONY: lane-gates

LANE_GATES_RUNS = workload core_reset
LANE_GATES_MUTANTS = pending_held step3_inverted last_step_inverted last_enable_held
LANE_GATES_FOLDER = $(B)/lane_gates
LANE_GATES_FILES = tests/lane_gates/lane_gates.sv $(LANE_GATES_MUTANTS:%=tests/lane_gates/mutant_%.patch)

# Simulate the bench and the checker: $(call LANE_GATES_SIM,RTL,RUN,LOG)
LANE_GATES_SIM = $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) $(BENCH_FILES) tests/lane_gates/lane_gates.sv +test=$(2) $(VARIANT:%=+cases=$(CASES)) $(SIM_PLUSARGS) > $(3) 2>&1

# Lines of a log worth showing
LANE_GATES_SHOW = { grep -h 'ERROR:\|Error:' $(1) | head -4; grep -h '^BENCH\|^lane-gates: .*idle cycles\|^lane-gates: passed\|^lane-gates: FAILED' $(1); }

# Pass on the RTL, then fail on every mutant
# A mutant counts as caught only where the bench itself passed, because
# the faults are invisible at the engine's ports and any other failure would
# hide whether the checker saw them.
lane-gates: $(LANE_GATES_FILES) $(ECO_SOURCES) $(RTL_aerial_engine)
	@mkdir -p $(LANE_GATES_FOLDER)
	@for run in $(LANE_GATES_RUNS); do \
		log=$(LANE_GATES_FOLDER)/rtl_$$run.log; \
		echo "lane-gates: run $$run on the RTL"; \
		$(call LANE_GATES_SIM,$(RTL_aerial_engine),$$run,$$log); status=$$?; \
		$(call LANE_GATES_SHOW,$$log); \
		if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && grep -q '^lane-gates: passed' $$log; then \
			echo "lane-gates: run $$run on the RTL passed"; \
		else echo "lane-gates: run $$run on the RTL FAILED, exit status $$status, see $$log"; exit 1; fi; \
	done
	@run=$(firstword $(LANE_GATES_RUNS)); \
	for mutant in $(LANE_GATES_MUTANTS); do \
		folder=$(LANE_GATES_FOLDER)/$$mutant; log=$$folder/sim.log; \
		echo "lane-gates: run $$run on mutant $$mutant"; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/rtl || exit 1; \
		patch --quiet -p1 -d $$folder < tests/lane_gates/mutant_$$mutant.patch || { echo "lane-gates: mutant $$mutant does not apply"; exit 1; }; \
		$(call LANE_GATES_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$$folder/rtl/%),$$run,$$log); status=$$?; \
		$(call LANE_GATES_SHOW,$$log); \
		if test $$status -ne 0 && grep -q '^BENCH PASS' $$log && grep -q '^lane-gates: FAILED' $$log; then \
			echo "lane-gates: mutant $$mutant caught"; \
		else echo "lane-gates: mutant $$mutant NOT caught, exit status $$status, see $$log"; exit 1; fi; \
	done
	@echo "lane-gates: all checks passed, $(words $(LANE_GATES_RUNS)) runs on the RTL and $(words $(LANE_GATES_MUTANTS)) mutants caught"
