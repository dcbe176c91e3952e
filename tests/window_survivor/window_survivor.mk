# Window survivor probe: does any bench run see the sign-off command's window survivor?
# It runs the bench on the RTL with a watcher of the beats that reach the tiles' window pins, then every
# bench run on the RTL with the survivor applied as a patch, and prints how many runs catch it. It is a
# probe, not a check: it fails only when a run ends without a bench verdict, and its finding is recorded
# in the runs.

.PHONY: window-survivor

WINDOW_RUNS = workload backpressure gaps reload impulse malformed midkernel saturation apb core_reset apb_reset lengths
WINDOW_FOLDER = $(B)/window_survivor
WINDOW_JOBS ?= 6

# Simulate the bench and the watcher: $(call WINDOW_SIM,RTL,RUN,LOG)
WINDOW_SIM = $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) -f tests/window_survivor/sim.f +test=$(2) \
	$(VARIANT:%=+cases=$(CASES)) > $(3) 2>&1

window-survivor: tests/window_survivor/sim.f tests/window_survivor/window_beats.sv tests/window_survivor/mutant_beat4_bit1.patch \
		$(RTL_aerial_engine)
	@rm -rf $(WINDOW_FOLDER) && mkdir -p $(WINDOW_FOLDER)/rtl_runs $(WINDOW_FOLDER)/mutant_runs
	@mkdir -p $(WINDOW_FOLDER)/mutant && cp -r rtl $(WINDOW_FOLDER)/mutant/
	@patch --quiet -p1 -d $(WINDOW_FOLDER)/mutant < tests/window_survivor/mutant_beat4_bit1.patch \
		|| { echo "window-survivor: the patch does not apply"; exit 1; }
	@echo "window-survivor: $(words $(WINDOW_RUNS)) runs on the RTL and on the mutant, LANES $(LANES)"
	@printf '%s\n' $(WINDOW_RUNS) | xargs -P $(WINDOW_JOBS) -I RUN sh -c \
		'$(call WINDOW_SIM,$(RTL_aerial_engine),RUN,$(WINDOW_FOLDER)/rtl_runs/RUN.log); \
		 $(call WINDOW_SIM,$(RTL_aerial_engine:rtl/%=$(WINDOW_FOLDER)/mutant/rtl/%),RUN,$(WINDOW_FOLDER)/mutant_runs/RUN.log); true'
	@missing=0; caught=0; failed=0; \
	for run in $(WINDOW_RUNS); do \
		rtl=$(WINDOW_FOLDER)/rtl_runs/$$run.log; mutant=$(WINDOW_FOLDER)/mutant_runs/$$run.log; \
		for log in $$rtl $$mutant; do grep -q '^ *[0-9]* *BENCH \(PASS\|FAIL\)\|^BENCH \(PASS\|FAIL\)' $$log || { echo "window-survivor: $$log has no bench verdict"; missing=$$((missing + 1)); }; done; \
		grep -q '^BENCH PASS' $$rtl || { echo "window-survivor: run $$run fails on the RTL"; failed=$$((failed + 1)); }; \
		if grep -q '^BENCH PASS' $$mutant; then verdict="not caught"; else verdict=caught; caught=$$((caught + 1)); fi; \
		echo "window-survivor: run $$run: mutant $$verdict; RTL $$(grep -h '^window-beats:' $$rtl)"; \
	done; \
	echo "window-survivor: the mutant is caught by $$caught of $(words $(WINDOW_RUNS)) runs"; \
	test $$missing -eq 0 && test $$failed -eq 0
