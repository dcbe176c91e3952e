# Power gate test

.PHONY: power-gates

POWER_GATES_RUNS = workload core_reset
POWER_GATES_MUTANTS = stage_held stage_long stage_early intensity_held intensity_any shift_held shift_open shift_end \
	snapshot_held snapshot_busy snapshot_scan
POWER_GATES_JOBS = 4
POWER_GATES_FOLDER = $(B)/power_gates
POWER_GATES_FILES = tests/power_gates/power_gates.sv $(POWER_GATES_MUTANTS:%=tests/power_gates/mutant_%.patch)

# Simulate the bench and the checker: $(call POWER_GATES_SIM,RTL,RUN,FOLDER)
# The exit status is kept in FOLDER/status, because the runs go to the background.
POWER_GATES_SIM = { $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) $(BENCH_FILES) tests/power_gates/power_gates.sv +test=$(2) \
	$(VARIANT:%=+cases=$(CASES)) $(SIM_PLUSARGS) > $(3)/sim.log 2>&1; echo $$? > $(3)/status; }

# Lines of a log worth showing
POWER_GATES_SHOW = { grep -h 'ERROR:\|Error:' $(1) | head -4; grep -h '^BENCH\|^power-gates: [a-z].*: open in\|^power-gates: passed\|^power-gates: FAILED' $(1); }

# Pass on the RTL, then fail on every mutant
# A mutant counts as caught only where the bench itself passed, because the
# faults are invisible at the engine's ports and any other failure would hide
# whether the checker saw them.
power-gates: $(POWER_GATES_FILES) $(ECO_SOURCES) $(RTL_aerial_engine)
	@rm -rf $(POWER_GATES_FOLDER) && mkdir -p $(POWER_GATES_FOLDER)
	@start=$$(date +%s); \
	for mutant in $(POWER_GATES_MUTANTS); do \
		folder=$(POWER_GATES_FOLDER)/mutant_$$mutant; \
		mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/rtl || exit 1; \
		patch --quiet -p1 -d $$folder < tests/power_gates/mutant_$$mutant.patch || { echo "power-gates: mutant $$mutant does not apply"; exit 1; }; \
	done; \
	started=0; \
	for job in $(POWER_GATES_RUNS:%=rtl_%) $(POWER_GATES_MUTANTS:%=mutant_%); do \
		folder=$(POWER_GATES_FOLDER)/$$job; mkdir -p $$folder; \
		case $$job in \
		rtl_*) run=$${job#rtl_}; echo "power-gates: run $$run on the RTL"; \
			$(call POWER_GATES_SIM,$(RTL_aerial_engine),$$run,$$folder) & ;; \
		mutant_*) run=$(firstword $(POWER_GATES_RUNS)); echo "power-gates: run $$run on mutant $${job#mutant_}"; \
			$(call POWER_GATES_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$$folder/rtl/%),$$run,$$folder) & ;; \
		esac; \
		started=$$((started + 1)); \
		if test $$((started % $(POWER_GATES_JOBS))) -eq 0; then wait; fi; \
	done; \
	wait; \
	failed=0; \
	for run in $(POWER_GATES_RUNS); do \
		log=$(POWER_GATES_FOLDER)/rtl_$$run/sim.log; status=$$(cat $(POWER_GATES_FOLDER)/rtl_$$run/status); \
		$(call POWER_GATES_SHOW,$$log); \
		if test "$$status" = 0 && grep -q '^BENCH PASS' $$log && grep -q '^power-gates: passed' $$log; then \
			echo "power-gates: run $$run on the RTL passed"; \
		else echo "power-gates: run $$run on the RTL FAILED, exit status $$status, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	for mutant in $(POWER_GATES_MUTANTS); do \
		log=$(POWER_GATES_FOLDER)/mutant_$$mutant/sim.log; status=$$(cat $(POWER_GATES_FOLDER)/mutant_$$mutant/status); \
		grep -h 'ERROR:\|Error:' $$log | head -2; grep -h '^BENCH\|^power-gates: [a-z].*: .*open outside [1-9]' $$log; \
		if test "$$status" != 0 && grep -q '^BENCH PASS' $$log && grep -q '^power-gates: FAILED' $$log; then \
			echo "power-gates: mutant $$mutant caught"; \
		else echo "power-gates: mutant $$mutant NOT caught, exit status $$status, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "power-gates: $$(( $$(date +%s) - start )) s for $(words $(POWER_GATES_RUNS)) runs on the RTL and $(words $(POWER_GATES_MUTANTS)) mutants"; \
	if test $$failed -ne 0; then echo "power-gates: FAILED, $$failed of $(words $(POWER_GATES_RUNS) $(POWER_GATES_MUTANTS)) checks"; exit 1; fi
	@echo "power-gates: all checks passed, $(words $(POWER_GATES_RUNS)) runs on the RTL and $(words $(POWER_GATES_MUTANTS)) mutants caught"
