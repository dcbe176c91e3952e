# Transaction comparison of release 1.7 with release 1.6

.PHONY: transactions transactions-broken

ifneq ($(VARIANT),l6wm)
transactions transactions-broken:
	$(error $@ compares release 1.7 with release 1.6: call it with VARIANT=l6wm)
else

TRANSACTIONS_FOLDER = $(B)/transactions
TRANSACTIONS_RUNS = designs/aerial_engine_l6wm.json
TRANSACTIONS_REFERENCE = designs/aerial_engine_l6lp.json
TRANSACTIONS_JOBS = 4
TRANSACTIONS_MONITOR = tests/transactions/transaction_monitor.sv
TRANSACTIONS_SCRIPTS = tests/transactions/run_transactions.py tests/transactions/compare_transactions.py
TRANSACTIONS_SIM = "$(SIM) $(call SIM_TOP,aerial_engine_tb)"

# Run the bench's runs with the monitor: $(call TRANSACTIONS_RUN,SOURCES,FOLDER,LABEL)
TRANSACTIONS_RUN = python3 tests/transactions/run_transactions.py --sim $(TRANSACTIONS_SIM) --runs $(TRANSACTIONS_RUNS) \
	--jobs $(TRANSACTIONS_JOBS) --folder $(2) --label "$(3)" $(1) $(TRANSACTIONS_MONITOR)

# Compare two folders of runs: $(call TRANSACTIONS_COMPARE,REFERENCE,CANDIDATE,EXPECT,OPTIONS)
TRANSACTIONS_COMPARE = python3 tests/transactions/compare_transactions.py --runs $(TRANSACTIONS_RUNS) --reference $(1) \
	--candidate $(2) --expect $(3) $(4)

# Release 1.6 from its own design description
TRANSACTIONS_RELEASE_1_6 = $(call TRANSACTIONS_RUN,--design $(TRANSACTIONS_REFERENCE),$(1),release 1.6)

transactions: $(ECO_SOURCES) build/l6lp/src/patched.sha $(TRANSACTIONS_MONITOR) $(TRANSACTIONS_SCRIPTS)
	@rm -rf $(TRANSACTIONS_FOLDER)/release_1_6 $(TRANSACTIONS_FOLDER)/release_1_7
	@start=$$(date +%s); \
	$(call TRANSACTIONS_RELEASE_1_6,$(TRANSACTIONS_FOLDER)/release_1_6) && \
	$(call TRANSACTIONS_RUN,$(RTL_aerial_engine) $(BENCH_FILES),$(TRANSACTIONS_FOLDER)/release_1_7,release 1.7) && \
	$(call TRANSACTIONS_COMPARE,$(TRANSACTIONS_FOLDER)/release_1_6,$(TRANSACTIONS_FOLDER)/release_1_7,equal,\
		--table $(TRANSACTIONS_FOLDER)/cycles.txt); \
	status=$$?; echo "transactions: $$(( $$(date +%s) - start )) s"; exit $$status

# Broken inputs: a mutant of release 1.7 and a log with one beat changed, each of which must be reported
TRANSACTIONS_BROKEN = $(TRANSACTIONS_FOLDER)/broken
TRANSACTIONS_MUTANT = tests/transactions/mutant_byte_swap.patch
TRANSACTIONS_EDITED_RUN = 01_workload
TRANSACTIONS_EDITED_BEAT = 10

transactions-broken: $(ECO_SOURCES) build/l6lp/src/patched.sha $(TRANSACTIONS_MONITOR) $(TRANSACTIONS_SCRIPTS) $(TRANSACTIONS_MUTANT)
	@rm -rf $(TRANSACTIONS_BROKEN) && mkdir -p $(TRANSACTIONS_BROKEN)/mutant
	@cp -r $(RTL_DIR) $(TRANSACTIONS_BROKEN)/mutant/rtl
	@patch --quiet -p1 -d $(TRANSACTIONS_BROKEN)/mutant < $(TRANSACTIONS_MUTANT) \
		|| { echo "transactions: the mutant does not apply"; exit 1; }
	@start=$$(date +%s); \
	$(call TRANSACTIONS_RELEASE_1_6,$(TRANSACTIONS_BROKEN)/release_1_6) && \
	$(call TRANSACTIONS_RUN,$(RTL_aerial_engine:$(RTL_DIR)/%=$(TRANSACTIONS_BROKEN)/mutant/rtl/%) $(BENCH_FILES),$(TRANSACTIONS_BROKEN)/mutant/runs,mutant of release 1.7) && \
	$(call TRANSACTIONS_COMPARE,$(TRANSACTIONS_BROKEN)/release_1_6,$(TRANSACTIONS_BROKEN)/mutant/runs,mismatch,--labels 1.6 mutant) \
		|| { echo "transactions: FAILED, the mutant was not reported"; exit 1; }; \
	echo "transactions: changing beat $(TRANSACTIONS_EDITED_BEAT) of $(TRANSACTIONS_EDITED_RUN) in a copy of release 1.6's logs"; \
	cp -r $(TRANSACTIONS_BROKEN)/release_1_6 $(TRANSACTIONS_BROKEN)/edited && \
	awk '/^beat / && ++count == $(TRANSACTIONS_EDITED_BEAT) + 1 { $$3 = substr($$3, 1, 31) (substr($$3, 32, 1) == "0" ? "1" : "0") } 1' \
		$(TRANSACTIONS_BROKEN)/release_1_6/$(TRANSACTIONS_EDITED_RUN).txn > $(TRANSACTIONS_BROKEN)/edited/$(TRANSACTIONS_EDITED_RUN).txn && \
	! cmp -s $(TRANSACTIONS_BROKEN)/release_1_6/$(TRANSACTIONS_EDITED_RUN).txn $(TRANSACTIONS_BROKEN)/edited/$(TRANSACTIONS_EDITED_RUN).txn \
		|| { echo "transactions: FAILED, the log could not be edited"; exit 1; }; \
	$(call TRANSACTIONS_COMPARE,$(TRANSACTIONS_BROKEN)/release_1_6,$(TRANSACTIONS_BROKEN)/edited,mismatch,--labels 1.6 edited) \
		|| { echo "transactions: FAILED, the edited log was not reported"; exit 1; }; \
	echo "transactions: $$(( $$(date +%s) - start )) s"
	@echo "transactions: broken inputs caught, the mutant and the edited log"

endif
