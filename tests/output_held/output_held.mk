# Output-held mutants, release 1.5

.PHONY: output-held-mutants

OUTPUT_HELD_RUN = output_held,apb,core_reset,apb_reset
OUTPUT_HELD_MUTANTS = valid_only not_ready_only inverted bit_4 stuck_0 stuck_1 one_stage no_stage metal_revision_0
OUTPUT_HELD_FOLDER = $(B)/output_held

# Simulate the bench's output-held and register runs on RTL: $(call OUTPUT_HELD_SIM,RTL,LOG)
OUTPUT_HELD_SIM = $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) $(BENCH_FILES) +test=$(OUTPUT_HELD_RUN) +cases=$(CASES) \
	$(SIM_PLUSARGS) > $(2) 2>&1

# Pass on the RTL, then fail on every mutant of STATUS bit 3 and of the metal revision
# A mutant counts as caught only where the bench itself reports a failure, so
# that a mutant which does not build cannot pass for a caught one.
output-held-mutants: $(ECO_SOURCES) $(REGISTERS) $(OUTPUT_HELD_MUTANTS:%=tests/output_held/mutant_%.patch)
ifneq ($(VARIANT),1g25m1)
	$(error output-held-mutants tests release 1.5's STATUS bit 3: call it with VARIANT=1g25m1)
endif
	@mkdir -p $(OUTPUT_HELD_FOLDER)
	@echo "output-held: run $(OUTPUT_HELD_RUN) on the RTL"
	@$(call OUTPUT_HELD_SIM,$(RTL_aerial_engine),$(OUTPUT_HELD_FOLDER)/rtl.log); status=$$?; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $(OUTPUT_HELD_FOLDER)/rtl.log \
			&& grep -q 'OUTPUT_HELD at idle after the last case' $(OUTPUT_HELD_FOLDER)/rtl.log; then \
		echo "output-held: the RTL passed: $$(grep -m1 -o '[0-9]* polls read 0 with a beat offered.*' $(OUTPUT_HELD_FOLDER)/rtl.log)"; \
	else echo "output-held: the RTL FAILED, exit status $$status, see $(OUTPUT_HELD_FOLDER)/rtl.log"; exit 1; fi
	@for mutant in $(OUTPUT_HELD_MUTANTS); do \
		folder=$(OUTPUT_HELD_FOLDER)/$$mutant; log=$$folder/sim.log; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/rtl || exit 1; \
		patch --quiet -p1 -d $$folder < tests/output_held/mutant_$$mutant.patch || { echo "output-held: mutant $$mutant does not apply"; exit 1; }; \
		$(call OUTPUT_HELD_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$$folder/rtl/%),$$log); status=$$?; \
		if test $$status -ne 0 && grep -q 'BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "output-held: mutant $$mutant caught: $$(grep -m1 -o 'BENCH FAIL.*' $$log | cut -c1-150)"; \
		else echo "output-held: mutant $$mutant NOT caught, exit status $$status, see $$log"; exit 1; fi; \
	done
	@echo "output-held: all checks passed, the RTL passed and $(words $(OUTPUT_HELD_MUTANTS)) mutants were caught"
