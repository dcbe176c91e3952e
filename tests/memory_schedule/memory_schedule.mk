# Memory schedule test

.PHONY: memory-schedule

ifeq ($(VARIANT),l6wm)

MEMORY_SCHEDULE_RUNS = workload backpressure gaps reload lengths
MEMORY_SCHEDULE_MUTANTS = ring_first_beat kernel_first_beat feeder_both_words feeder_extra_read grant_after_write \
	kernel_read_fourth
MEMORY_SCHEDULE_JOBS = 4
MEMORY_SCHEDULE_FOLDER = $(B)/memory_schedule
MEMORY_SCHEDULE_FILES = tests/memory_schedule/memory_schedule.sv \
	$(MEMORY_SCHEDULE_MUTANTS:%=tests/memory_schedule/mutant_%.patch)

# Mask reads of a window: 16 rows of 8 tiles at (LANES + 18) / 4 beats, and the two beats of a row that
# straddle its two words, which read both
MEMORY_SCHEDULE_READS := $(shell echo $$((16 * (8 * (($(LANES) + 18) / 4) + 2))))

# Cycles besides the port's own: one from the write of row 16 to the load start, and seven from the last
# read to the pass start (three through the feeder to the window bus, one into the tile, one for its
# accept and two for the sequencer's accept registers)
MEMORY_SCHEDULE_LATENCY = 8

# Row 16 written to the first pass: the reads alone with the stream idle, and with it writing at full rate
# one write at most between two reads
MEMORY_SCHEDULE_IDLE_BOUND := $(shell echo $$(($(MEMORY_SCHEDULE_READS) + $(MEMORY_SCHEDULE_LATENCY))))
MEMORY_SCHEDULE_WRITING_BOUND := $(shell echo $$((2 * $(MEMORY_SCHEDULE_READS) + $(MEMORY_SCHEDULE_LATENCY))))
MEMORY_SCHEDULE_PLUSARGS = +memory_schedule_reads=$(MEMORY_SCHEDULE_READS) \
	+memory_schedule_idle_bound=$(MEMORY_SCHEDULE_IDLE_BOUND) +memory_schedule_writing_bound=$(MEMORY_SCHEDULE_WRITING_BOUND)

# Simulate the bench and the checker: $(call MEMORY_SCHEDULE_SIM,RTL,RUN,FOLDER)
# The exit status is kept in FOLDER/status, because the runs go to the background.
MEMORY_SCHEDULE_SIM = { $(SIM) $(call SIM_TOP,aerial_engine_tb) $(1) $(BENCH_FILES) tests/memory_schedule/memory_schedule.sv \
	+test=$(2) +cases=$(CASES) $(MEMORY_SCHEDULE_PLUSARGS) $(SIM_PLUSARGS) > $(3)/sim.log 2>&1; echo $$? > $(3)/status; }

# Pass on the RTL, then fail on every mutant
# A mutant counts as caught only in runs where the bench itself passed, and it must pass the bench in
# every run, because the faults only cost cycles and are invisible at the engine's ports.
memory-schedule: $(MEMORY_SCHEDULE_FILES) $(ECO_SOURCES) $(RTL_aerial_engine)
	@rm -rf $(MEMORY_SCHEDULE_FOLDER) && mkdir -p $(MEMORY_SCHEDULE_FOLDER)
	@echo "memory-schedule: $(MEMORY_SCHEDULE_READS) mask reads a window, row 16 to first pass within" \
		"$(MEMORY_SCHEDULE_IDLE_BOUND) cycles with the stream idle and $(MEMORY_SCHEDULE_WRITING_BOUND) with it writing"
	@start=$$(date +%s); failed=0; applied=""; \
	for mutant in $(MEMORY_SCHEDULE_MUTANTS); do \
		folder=$(MEMORY_SCHEDULE_FOLDER)/mutant_$$mutant; \
		mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/rtl || exit 1; \
		if patch --quiet -p1 -d $$folder < tests/memory_schedule/mutant_$$mutant.patch; then applied="$$applied $$mutant"; \
		else echo "memory-schedule: mutant $$mutant does not apply"; failed=$$((failed + 1)); fi; \
	done; \
	started=0; \
	for job in $(MEMORY_SCHEDULE_RUNS:%=rtl/%) $$(for mutant in $$applied; do for run in $(MEMORY_SCHEDULE_RUNS); do \
			echo mutant_$$mutant/$$run; done; done); do \
		folder=$(MEMORY_SCHEDULE_FOLDER)/$$job; run=$${job#*/}; mkdir -p $$folder; \
		case $$job in \
		rtl/*) echo "memory-schedule: run $$run on the RTL"; \
			$(call MEMORY_SCHEDULE_SIM,$(RTL_aerial_engine),$$run,$$folder) & ;; \
		mutant_*) mutant=$${job%/*}; echo "memory-schedule: run $$run on mutant $${mutant#mutant_}"; \
			$(call MEMORY_SCHEDULE_SIM,$(RTL_aerial_engine:$(RTL_DIR)/%=$(MEMORY_SCHEDULE_FOLDER)/$$mutant/rtl/%),$$run,$$folder) & ;; \
		esac; \
		started=$$((started + 1)); \
		if test $$((started % $(MEMORY_SCHEDULE_JOBS))) -eq 0; then wait; fi; \
	done; \
	wait; \
	for run in $(MEMORY_SCHEDULE_RUNS); do \
		log=$(MEMORY_SCHEDULE_FOLDER)/rtl/$$run/sim.log; status=$$(cat $(MEMORY_SCHEDULE_FOLDER)/rtl/$$run/status 2>/dev/null); \
		echo "memory-schedule: run $$run"; \
		grep -h 'ERROR:\|Error:' $$log | head -4; \
		grep -h '^BENCH\|^memory-schedule: \( *[0-9][0-9]*  \|job \|[0-9]* kernel packets\|worst\)' $$log; \
		if test "$$status" = 0 && grep -q '^BENCH PASS' $$log && grep -q '^memory-schedule: passed' $$log; then \
			echo "memory-schedule: run $$run on the RTL passed"; \
		else echo "memory-schedule: run $$run on the RTL FAILED, exit status $$status, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	for mutant in $$applied; do \
		caught=""; broken=""; first=""; \
		for run in $(MEMORY_SCHEDULE_RUNS); do \
			log=$(MEMORY_SCHEDULE_FOLDER)/mutant_$$mutant/$$run/sim.log; \
			status=$$(cat $(MEMORY_SCHEDULE_FOLDER)/mutant_$$mutant/$$run/status 2>/dev/null); \
			if ! grep -q '^BENCH PASS' $$log; then broken="$$broken $$run"; \
			elif test "$$status" != 0 && grep -q '^memory-schedule: FAILED' $$log; then \
				caught="$$caught $$run"; \
				test -n "$$first" || first=$$(grep -o -m 1 'memory-schedule: cycle .*' $$log | sed 's/^memory-schedule: //'); \
			fi; \
		done; \
		if test -n "$$broken"; then \
			echo "memory-schedule: mutant $$mutant fails the bench or does not run in:$$broken, see $(MEMORY_SCHEDULE_FOLDER)/mutant_$$mutant"; \
			failed=$$((failed + 1)); \
		elif test -n "$$caught"; then echo "memory-schedule: mutant $$mutant caught in:$$caught ($$first)"; \
		else echo "memory-schedule: mutant $$mutant NOT caught, see $(MEMORY_SCHEDULE_FOLDER)/mutant_$$mutant"; failed=$$((failed + 1)); fi; \
	done; \
	echo "memory-schedule: $$(( $$(date +%s) - start )) s for $(words $(MEMORY_SCHEDULE_RUNS)) runs on the RTL and" \
		"$(words $(MEMORY_SCHEDULE_MUTANTS)) mutants in each"; \
	if test $$failed -ne 0; then echo "memory-schedule: FAILED, $$failed of $(words $(MEMORY_SCHEDULE_RUNS) $(MEMORY_SCHEDULE_MUTANTS)) checks"; exit 1; fi
	@echo "memory-schedule: all checks passed, $(words $(MEMORY_SCHEDULE_RUNS)) runs on the RTL and" \
		"$(words $(MEMORY_SCHEDULE_MUTANTS)) mutants caught"

else

memory-schedule:
	@echo "memory-schedule: the memory schedule test is for release 1.7's three 256x256 SRAMs, run make VARIANT=l6wm memory-schedule"
	@exit 1

endif
