# ID and REVISION mutants, release 1.4

.PHONY: revision-mutants

REVISION_RUN = apb,core_reset,apb_reset
REVISION_MUTANTS = map_version_0 map_version_2 lanes_swapped revision_at_01c revision_unknown revision_writable \
	revision_alias base_revision_0 metal_bit0_high tie_inverted fields_swapped upper_bits_set
REVISION_FOLDER = $(B)/revision
REVISION_METAL_PATCH = eco/revision/metal_revision_3.patch

# Simulate the bench's register runs on RTL: $(call REVISION_SIM,RTL,LOG[,PLUSARGS])
REVISION_SIM = $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) $(BENCH_FILES) +test=$(REVISION_RUN) +cases=$(CASES) \
	$(or $(3),$(SIM_PLUSARGS)) > $(2) 2>&1

# Copy the RTL and apply a patch to it: $(call REVISION_COPY,FOLDER,PATCH)
REVISION_COPY = rm -rf $(1) && mkdir -p $(1) && cp -r $(RTL_DIR) $(1)/rtl && patch --quiet -p1 -d $(1) < $(2)

# Pass on the RTL and on the metal trial's RTL with its own register file, then fail on every mutant
# A mutant counts as caught only where the bench itself reports a failure, so
# that a mutant which does not build cannot pass for a caught one.
revision-mutants: $(ECO_SOURCES) $(REVISION_METAL_PATCH) $(REGISTERS) $(REGISTERS_METAL) \
		$(REVISION_MUTANTS:%=tests/revision/mutant_%.patch)
ifneq ($(VARIANT),1g25sp)
	$(error revision-mutants tests release 1.4's registers: call it with VARIANT=1g25sp)
endif
	@mkdir -p $(REVISION_FOLDER)
	@echo "revision: run $(REVISION_RUN) on the RTL"
	@$(call REVISION_SIM,$(RTL_aerial_engine),$(REVISION_FOLDER)/rtl.log); status=$$?; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $(REVISION_FOLDER)/rtl.log; then \
		echo "revision: the RTL passed: $$(grep -m1 -o 'ID and REVISION correct.*' $(REVISION_FOLDER)/rtl.log)"; \
	else echo "revision: the RTL FAILED, exit status $$status, see $(REVISION_FOLDER)/rtl.log"; exit 1; fi
	@echo "revision: run $(REVISION_RUN) on the metal trial's RTL"
	@folder=$(REVISION_FOLDER)/metal; log=$$folder/sim.log; \
	$(call REVISION_COPY,$$folder,$(REVISION_METAL_PATCH)) || { echo "revision: $(REVISION_METAL_PATCH) does not apply"; exit 1; }; \
	$(call REVISION_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$$folder/rtl/%),$$log,$(patsubst +registers=%,+registers=$(REGISTERS_METAL),$(SIM_PLUSARGS))); \
	status=$$?; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && grep -q 'REVISION [0-9a-f]* from $(REGISTERS_METAL)' $$log; then \
		echo "revision: the metal trial's RTL passed with $(REGISTERS_METAL)"; \
	else echo "revision: the metal trial's RTL FAILED, exit status $$status, see $$log"; exit 1; fi
	@for mutant in $(REVISION_MUTANTS); do \
		folder=$(REVISION_FOLDER)/$$mutant; log=$$folder/sim.log; \
		$(call REVISION_COPY,$$folder,tests/revision/mutant_$$mutant.patch) || { echo "revision: mutant $$mutant does not apply"; exit 1; }; \
		$(call REVISION_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$$folder/rtl/%),$$log); status=$$?; \
		if test $$status -ne 0 && grep -q 'BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "revision: mutant $$mutant caught: $$(grep -m1 -o 'BENCH FAIL.*' $$log | cut -c1-110)"; \
		else echo "revision: mutant $$mutant NOT caught, exit status $$status, see $$log"; exit 1; fi; \
	done
	@echo "revision: all checks passed, the RTL and the metal trial passed and $(words $(REVISION_MUTANTS)) mutants were caught"
