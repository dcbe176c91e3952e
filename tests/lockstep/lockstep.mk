# Lock-step comparison and sequential equivalence of release 1.6 with release 1.2

.PHONY: lockstep lockstep-delayed sequential-identical sequential-equivalence sequential-equivalence-delayed

ifneq ($(VARIANT),l6lp)
lockstep lockstep-delayed sequential-identical sequential-equivalence sequential-equivalence-delayed:
	$(error $@ compares release 1.6 with release 1.2: call it with VARIANT=l6lp)
else

LOCKSTEP_FOLDER = $(B)/lockstep
LOCKSTEP_RUNS = designs/aerial_engine_l6eco.json
LOCKSTEP_JOBS ?= 2
LOCKSTEP_REFERENCE = build/l6eco/src
LOCKSTEP_SUFFIX = _r12

# Release 1.2's engine and SRAM models, renamed; the clock-gate cell model is shared
LOCKSTEP_REFERENCE_SOURCES = $(patsubst $(RTL_DIR)/%,$(LOCKSTEP_REFERENCE)/rtl/%,$(filter $(RTL_DIR)/%,$(RTL_aerial_engine))) \
	$(addprefix $(LOCKSTEP_REFERENCE)/tb/,fakeram_256x128.sv fakeram_256x64.sv)
LOCKSTEP_RENAMED = $(patsubst %.sv,$(LOCKSTEP_FOLDER)/release_1_2/%$(LOCKSTEP_SUFFIX).sv,$(notdir $(LOCKSTEP_REFERENCE_SOURCES)))
LOCKSTEP_SHADOW = $(LOCKSTEP_RENAMED) tests/lockstep/lockstep_shadow.sv

# Run the bench's runs with the shadow bound in: $(call LOCKSTEP_RUN,RTL,FOLDER,LABEL,EXPECT)
LOCKSTEP_RUN = python3 tests/lockstep/run_lockstep.py --sim "$(SIM) $(call SIM_TOP,aerial_engine_tb)" --runs $(LOCKSTEP_RUNS) \
	--jobs $(LOCKSTEP_JOBS) --folder $(2) --label "$(3)" --expect $(4) $(1) $(BENCH_FILES) $(LOCKSTEP_SHADOW)

# Rename release 1.2's sources
$(LOCKSTEP_FOLDER)/release_1_2.ok: $(ECO_SOURCES) $(LOCKSTEP_REFERENCE)/patched.sha tests/lockstep/rename_release.py
	@rm -rf $(LOCKSTEP_FOLDER)/release_1_2
	@python3 tests/lockstep/rename_release.py --suffix $(LOCKSTEP_SUFFIX) --release 1.2 --out $(LOCKSTEP_FOLDER)/release_1_2 \
		$(LOCKSTEP_REFERENCE_SOURCES)
	@touch $@

lockstep: $(LOCKSTEP_FOLDER)/release_1_2.ok $(LOCKSTEP_FOLDER)/delayed/patched.ok
	@$(call LOCKSTEP_RUN,$(RTL_aerial_engine),$(LOCKSTEP_FOLDER)/runs,release 1.6 against release 1.2,equal)
	@$(call LOCKSTEP_RUN,$(RTL_aerial_engine:$(RTL_DIR)/%=$(LOCKSTEP_FOLDER)/delayed/rtl/%),$(LOCKSTEP_FOLDER)/delayed/runs,the delayed mutant against release 1.2,mismatch)
	@echo "lockstep: all checks passed, release 1.6 equal to release 1.2 on every run and the delayed mutant caught"

# Delay the tiles' results by a cycle; the comparison must report it
LOCKSTEP_DELAYED = $(LOCKSTEP_FOLDER)/delayed

$(LOCKSTEP_DELAYED)/patched.ok: $(ECO_SOURCES) tests/lockstep/mutant_delayed.patch
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(RTL_DIR) $(@D)/rtl
	@patch --quiet -p1 -d $(@D) < tests/lockstep/mutant_delayed.patch || { echo "lockstep: the delayed mutant does not apply"; exit 1; }
	@touch $@

lockstep-delayed: $(LOCKSTEP_FOLDER)/release_1_2.ok $(LOCKSTEP_DELAYED)/patched.ok
	@$(call LOCKSTEP_RUN,$(RTL_aerial_engine:$(RTL_DIR)/%=$(LOCKSTEP_DELAYED)/rtl/%),$(LOCKSTEP_DELAYED)/runs,the delayed mutant against release 1.2,mismatch)

# Sequential equivalence of the tile: release 1.2's files against release 1.6's, with the six-lane package
SEQUENTIAL_FOLDER = $(realpath build)/$(VARIANT)/sequential
SEQUENTIAL_TILE_FILES = lane_tile.sv $(notdir $(sort $(wildcard rtl/tile_*.sv))) clock_gate.sv
SEQUENTIAL_PACKAGE = rtl/l6/engine_config.sv
SEQUENTIAL_GOLDEN = $(SEQUENTIAL_PACKAGE) $(addprefix $(LOCKSTEP_REFERENCE)/rtl/,$(SEQUENTIAL_TILE_FILES))

# Outside the tile the two releases' sources must be the same, byte for byte
sequential-identical: $(ECO_SOURCES) $(LOCKSTEP_REFERENCE)/patched.sha
	@count=0; for file in $$(cd $(LOCKSTEP_REFERENCE) && find rtl tb -type f | sort); do \
		case " $(SEQUENTIAL_TILE_FILES:%=rtl/%) " in *" $$file "*) continue;; esac; \
		cmp -s $(LOCKSTEP_REFERENCE)/$$file $(B)/src/$$file || { echo "sequential equivalence: $$file differs outside the tile"; exit 1; }; \
		count=$$((count + 1)); \
	done; \
	extra=$$(for file in $$(cd $(B)/src && find rtl tb -type f | sort); do test -f $(LOCKSTEP_REFERENCE)/$$file || echo $$file; done); \
	test -z "$$extra" || { echo "sequential equivalence: only release 1.6 has $$extra"; exit 1; }; \
	echo "sequential equivalence: $$count source files outside the tile are byte-identical in releases 1.2 and 1.6, the top included"

sequential-equivalence: sequential-identical
	$(call SEQUENTIAL_EQUIVALENCE,lane_tile,$(SEQUENTIAL_GOLDEN),$(SEQUENTIAL_PACKAGE) $(addprefix $(RTL_DIR)/,$(SEQUENTIAL_TILE_FILES)),$(SEQUENTIAL_FOLDER)/lane_tile)
	@status=$$(cat $(SEQUENTIAL_FOLDER)/lane_tile/status); if test "$$status" = $(SEQUENTIAL_EQUAL); then \
		echo "sequential equivalence: release 1.6's tile is proved equal to release 1.2's from reset"; \
	else echo "sequential equivalence: FAILED, the tile is not proved equal (exit status $$status), see $(SEQUENTIAL_FOLDER)/lane_tile/run.log"; exit 1; fi

# The delayed mutant must come out as different, not as undecided
sequential-equivalence-delayed: $(LOCKSTEP_DELAYED)/patched.ok
	$(call SEQUENTIAL_EQUIVALENCE,lane_tile,$(SEQUENTIAL_GOLDEN),$(SEQUENTIAL_PACKAGE) $(addprefix $(LOCKSTEP_DELAYED)/rtl/,$(SEQUENTIAL_TILE_FILES)),$(SEQUENTIAL_FOLDER)/delayed)
	@status=$$(cat $(SEQUENTIAL_FOLDER)/delayed/status); if test "$$status" = $(SEQUENTIAL_DIFFERENT); then \
		echo "sequential equivalence: the delayed mutant is caught as different"; \
	else echo "sequential equivalence: the delayed mutant NOT caught (exit status $$status), see $(SEQUENTIAL_FOLDER)/delayed/run.log"; exit 1; fi

endif
