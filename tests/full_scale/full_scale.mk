# Full-scale flag mutants, release 1.2

.PHONY: full-scale-mutants

FULL_SCALE_RUN = saturation,full_scale,near_full_scale
FULL_SCALE_MUTANTS = no_ready no_valid all_words word1_stuck word2_bit0 low_bit_dropped clear_wins mask_narrow \
	no_reset read_narrow
FULL_SCALE_FOLDER = $(B)/full_scale

# Simulate the bench's full-scale run on RTL: $(call FULL_SCALE_SIM,RTL,LOG)
FULL_SCALE_SIM = $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) $(BENCH_FILES) +test=$(FULL_SCALE_RUN) +cases=$(CASES) $(SIM_PLUSARGS) > $(2) 2>&1

# Pass on the patched RTL, then fail on every mutant of the flag's logic
# A mutant counts as caught only where the bench itself reports a failure, so
# that a mutant which does not build cannot pass for a caught one.
full-scale-mutants: $(ECO_SOURCES) $(FULL_SCALE_MUTANTS:%=tests/full_scale/mutant_%.patch)
ifeq ($(filter $(VARIANT),l6eco 1g25 1g25sp 1g25m1 l6lp l6wm),)
	$(error full-scale-mutants tests release 1.2's function: call it with VARIANT=l6eco, 1g25, 1g25sp, 1g25m1, l6lp or l6wm)
endif
	@mkdir -p $(FULL_SCALE_FOLDER)
	@echo "full-scale: run $(FULL_SCALE_RUN) on the RTL"
	@$(call FULL_SCALE_SIM,$(RTL_aerial_engine),$(FULL_SCALE_FOLDER)/rtl.log); status=$$?; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $(FULL_SCALE_FOLDER)/rtl.log; then \
		echo "full-scale: the RTL passed"; \
	else echo "full-scale: the RTL FAILED, exit status $$status, see $(FULL_SCALE_FOLDER)/rtl.log"; exit 1; fi
	@for mutant in $(FULL_SCALE_MUTANTS); do \
		folder=$(FULL_SCALE_FOLDER)/$$mutant; log=$$folder/sim.log; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/rtl || exit 1; \
		patch --quiet -p1 -d $$folder < tests/full_scale/mutant_$$mutant.patch || { echo "full-scale: mutant $$mutant does not apply"; exit 1; }; \
		$(call FULL_SCALE_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$$folder/rtl/%),$$log); status=$$?; \
		if test $$status -ne 0 && grep -q 'BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "full-scale: mutant $$mutant caught: $$(grep -m1 -o 'BENCH FAIL.*' $$log | cut -c1-100)"; \
		else echo "full-scale: mutant $$mutant NOT caught, exit status $$status, see $$log"; exit 1; fi; \
	done
	@echo "full-scale: all checks passed, the RTL passed and $(words $(FULL_SCALE_MUTANTS)) mutants were caught"
