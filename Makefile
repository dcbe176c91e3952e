# Aerial-image engine build

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
DESIGNS = lane_tile aerial_engine

.PHONY: synth-lane_tile synth-aerial_engine count equivalence-lane_tile findings-lane_tile floorplan-lane_tile ci cases bench early-lane_tile early-aerial_engine FORCE
.DELETE_ON_ERROR:

# Slow corner in three flavours, and the SRAMs
SS_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAMS = fakeram_256x128 fakeram_256x64

# Variant: none builds release 1.0 into build/, VARIANT=l6 the six-lane derivative into build/l6/,
# with its own configuration package, bench cases, sign-off configurations and pictures. VARIANT=l6eco is
# release 1.2, an ECO on l6's routed top (flow/eco.mk). VARIANT=1g25 is the 1.25 GHz speed grade of release 1.2,
# built from release 1.2's sources into build/1g25/ with its own constraints (flow/speed_grade.mk). VARIANT=1g25sp is
# release 1.4, the speed grade with spare cells and the revision register in its base layers (flow/spare_cells.mk).
# VARIANT=1g25m1 is release 1.5, metal revision 1 of release 1.4 on its routed top (flow/metal_revision.mk).
# VARIANT=l6lp is release 1.6, the low-power build of release 1.2, placed and routed afresh (flow/low_power.mk).
# VARIANT=l6wm is release 1.7, release 1.6 with three 256x256 SRAMs, its top placed and routed afresh (flow/wide_memory.mk).
VARIANT ?=
VARIANTS = l6 l6eco 1g25 1g25sp 1g25m1 l6lp l6wm
ifeq ($(VARIANT),)
B = build
SUFFIX =
else ifneq ($(filter $(VARIANT),$(VARIANTS)),)
B = build/$(VARIANT)
SUFFIX = _$(VARIANT)
else
$(error VARIANT=$(VARIANT) is none of: $(VARIANTS))
endif

# Constraints of the variant, the speed grade's at its own period
SPEED_GRADE_VARIANTS = 1g25 1g25sp 1g25m1
export CONSTRAINTS = constraints$(if $(filter $(SPEED_GRADE_VARIANTS),$(VARIANT)),/1g25)

# The variant whose configuration package the build takes: the speed grade and the low-power build take release 1.2's
PACKAGE_VARIANT = $(if $(filter $(SPEED_GRADE_VARIANTS) l6lp l6wm,$(VARIANT)),l6eco,$(VARIANT))

# Sign-off configurations, bench cases and pictures of the variant
SIGNOFF_CONFIG = signoff/$(1)$(SUFFIX).toml
CASES = tests/cases$(SUFFIX)
CASES_OPTIONS =
PICTURES = runs/pictures$(VARIANT:%=/%)
FEED_POINTS = signoff/aerial_engine$(SUFFIX).sources.toml

# Build folder of the tile that the top takes
T = $(B)

# Sources and bench, packages first, a variant's own package in place of the common one
RTL_DIR = rtl
TB_DIR = tb
RTL_PACKAGE_FILES := $(sort $(shell grep -ls '^package ' rtl/*.sv))
RTL_PACKAGES := $(foreach file,$(RTL_PACKAGE_FILES),$(or $(wildcard $(PACKAGE_VARIANT:%=rtl/%/$(notdir $(file)))),$(file)))
RTL_lane_tile = $(RTL_PACKAGES) $(addprefix $(RTL_DIR)/,lane_tile.sv $(notdir $(sort $(wildcard rtl/tile_*.sv))) clock_gate.sv)
RTL_aerial_engine = $(RTL_PACKAGES) $(addprefix $(RTL_DIR)/,$(notdir $(filter-out $(RTL_PACKAGE_FILES),$(sort $(wildcard rtl/*.sv)))))
BENCH_FILES = $(addprefix $(TB_DIR)/,fakeram_256x128.sv fakeram_256x64.sv ICGx1_ASAP7_75t_R.sv aerial_engine_tb.sv)

# Lanes per tile, as the configuration package sets them
LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(filter %/engine_config.sv,$(RTL_PACKAGES)))
ifeq ($(LANES),)
$(error $(filter %/engine_config.sv,$(RTL_PACKAGES)) sets no LANES)
endif

# The top takes the tiles as black boxes and the SRAMs by their Liberty views
BLACKBOXES_aerial_engine = lane_tile
MACRO_LIBS_aerial_engine = $(SRAMS:%=$(PLATFORM)/lib/NLDM/%.lib)

# Content stamp: $(call STAMP,FILES,WORDS) rewrites the target only when the files or the words change.
# The new content goes to a name of its own process first, because makes that run side by side share the stamps.
define STAMP
@mkdir -p $(@D)
@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Depend on $(call CONTENT,FILES) in place of FILES, so that new dates alone redo nothing
CONTENT = $(patsubst %,build/stamps/%.sha,$(1))
build/stamps/%.sha: FORCE
	$(call STAMP,$*,)

include tools/tools.mk
include flow/spare_cells.mk
include flow/low_power.mk
include flow/wide_memory.mk
include flow/pictures_wide_memory.mk
include flow/eco.mk
include flow/speed_grade.mk
include flow/metal_revision.mk
include flow/stages.mk
include flow/reset_mend.mk
include flow/metal_trial.mk
include flow/metal_targets.mk
include flow/cts_drop.mk
-include flow/scan.mk flow/checks.mk flow/handoff.mk flow/analysis.mk tests/lane_gates/lane_gates.mk tests/window_survivor/window_survivor.mk \
	tests/full_scale/full_scale.mk tests/revision/revision.mk tests/output_held/output_held.mk tests/lockstep/lockstep.mk \
	tests/power_gates/power_gates.mk tests/power/power.mk tests/transactions/transactions.mk tests/address_map/address_map.mk \
	tests/memory_schedule/memory_schedule.mk

# Synthesis
SYNTH_INPUTS = tools/synth.tcl tools/tools.mk

$(DESIGNS:%=$(B)/%/synth.sha): $(B)/%/synth.sha: $(ECO_SOURCES) FORCE
	$(call STAMP,$(RTL_$*) $(CONSTRAINTS)/$*/func.sdc $(SYNTH_INPUTS) $(MACRO_LIBS_$*),$(BLACKBOXES_$*) $(SS_LIBS))

$(DESIGNS:%=$(B)/%/1_synth.v): $(B)/%/1_synth.v: $(B)/%/synth.sha
	$(call SYNTH,$*,$(@D),)

synth-lane_tile: $(B)/lane_tile/1_synth.v
synth-aerial_engine: $(B)/aerial_engine/1_synth.v

# Constraints for timing views, without the drivers that would count into every arc
$(DESIGNS:%=$(B)/%/views.sdc): $(B)/%/views.sdc: $(call CONTENT,$(CONSTRAINTS)/%/func.sdc)
	@mkdir -p $(@D)
	echo "# Generated by make from $(CONSTRAINTS)/$*/func.sdc, without set_driving_cell" > $@
	grep -v 'set_driving_cell' $(CONSTRAINTS)/$*/func.sdc >> $@

# Trial synthesis of the tile at each width, and of the top's own logic
COUNT_LANES = 4 5 6

$(COUNT_LANES:%=build/count/lane_tile-%/synth.sha): build/count/lane_tile-%/synth.sha: FORCE
	$(call STAMP,$(RTL_lane_tile) $(CONSTRAINTS)/lane_tile/func.sdc $(SYNTH_INPUTS),$* $(SS_LIBS))

$(COUNT_LANES:%=build/count/lane_tile-%/1_synth.v): build/count/lane_tile-%/1_synth.v: build/count/lane_tile-%/synth.sha
	$(call SYNTH,lane_tile,$(@D),LANES=$*)

# Count row: $(call COUNT_ROW,DESIGN,LANES,FOLDER)
define COUNT_ROW
awk -v design=$(1) -v lanes=$(2) '{value[$$1] = $$2} END { \
	printf "%-14s %5d %7d %6d %6d %4.1f%% %4.1f%% %4.1f%% %8.1f %8d\n", design, lanes, \
	value["cells"], value["flops"], value["clock_gates"], 100 * value["R"] / value["cells"], \
	100 * value["L"] / value["cells"], 100 * value["SL"] / value["cells"], value["area"], value["seconds"]}' \
	$(3)/reports/synth_counts.txt >> $@
endef

build/counts.txt: $(COUNT_LANES:%=build/count/lane_tile-%/1_synth.v) $(B)/aerial_engine/1_synth.v
	@echo "# Generated by make count from the synthesis reports; the top counts its own logic only" > $@
	@printf '%-14s %5s %7s %6s %6s %5s %5s %5s %8s %8s\n' design LANES cells flops gates RVT LVT SLVT area_um2 seconds >> $@
	@$(foreach lanes,$(COUNT_LANES),$(call COUNT_ROW,lane_tile,$(lanes),build/count/lane_tile-$(lanes));)
	@$(call COUNT_ROW,aerial_engine,$(LANES),$(B)/aerial_engine)
	@cat $@

count: build/counts.txt

# Equivalence of the tile's placed netlist with its RTL
TILE_PLACED_DEF = $(B)/lane_tile/$(TILE_PLACED).def

$(B)/lane_tile/equivalence.v: $(TILE_PLACED_DEF) $(call CONTENT,tools/netlist.tcl)
	$(call PNR_NETLIST,$<,$@)

$(B)/lane_tile/equivalence.ok: $(B)/lane_tile/equivalence.v $(B)/lane_tile/synth.sha $(call CONTENT,$(EQUIVALENCE_INPUTS))
	$(call EQUIVALENCE,lane_tile,$<,$(B)/lane_tile/stages,$(realpath build)$(VARIANT:%=/%)/lane_tile/equivalence)
	@touch $@

equivalence-lane_tile: $(B)/lane_tile/equivalence.ok

# Findings of the tile's stages: unconstrained endpoints, unmatched constraints, macros and supplies
TILE_STAGES = floorplan power_grid scan global_place
TILE_FINDINGS = $(TILE_STAGES:%=$(B)/lane_tile/reports/%_findings.rpt)

findings-lane_tile: $(TILE_PLACED_DEF)
	@for report in $(TILE_FINDINGS); do test -f $$report || { echo "$$report is missing"; exit 1; }; done
	@! grep -v -h '^#' $(TILE_FINDINGS)
	@echo "no findings in $(TILE_STAGES)"

# Bench cases from the reference model
cases:
	python3 model/gen_cases.py --lanes $(LANES) $(CASES_OPTIONS) --out $(CASES)

# Name the variant's sign-off configurations and configuration package, for the full run
.PHONY: variant-names
variant-names:
	@echo $(call SIGNOFF_CONFIG,lane_tile) $(call SIGNOFF_CONFIG,aerial_engine) $(filter %/engine_config.sv,$(RTL_PACKAGES))

# Sign-off of the sources and the bench, with mutants
comma = ,
SIGNOFF_JOBS ?= 8

# Release 1.5's tile is release 1.4's, whose sources its own bench step checks. Release 1.6's tile has new RTL under
# its own bench, so its mutants are drawn there too.
bench: bench-lane_tile bench-aerial_engine

.PHONY: bench-lane_tile bench-aerial_engine
bench-lane_tile: $(ECO_SOURCES)
	$(if $(filter 1g25m1,$(VARIANT)),,signoff run $(call SIGNOFF_CONFIG,lane_tile) \
		--only lock,design$(if $(filter l6lp,$(VARIANT)),$(comma)bench$(comma)coverage$(comma)mutants -j $(SIGNOFF_JOBS)))

bench-aerial_engine: $(ECO_SOURCES)
	signoff run $(call SIGNOFF_CONFIG,aerial_engine) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# Constraints and taps before routing, the tile placed and the top synthesized
early-lane_tile: $(TILE_PLACED_DEF)
	signoff run $(call SIGNOFF_CONFIG,lane_tile) --early $(TILE_PLACED_DEF)

early-aerial_engine: $(B)/aerial_engine/1_synth.v
	signoff run $(call SIGNOFF_CONFIG,aerial_engine) --early $(B)/aerial_engine/1_synth.v

floorplan-lane_tile: $(TILE_PLACED_DEF)
	$(FLOORPLAN_CHECK)

# Release 1.7's steps in CI: STEP-VARIANT runs STEP for VARIANT. Release 1.7's tile is release 1.6's.
VARIANT_STEPS = bench-lane_tile-l6lp synth-lane_tile-l6lp findings-lane_tile-l6lp equivalence-lane_tile-l6lp \
	floorplan-lane_tile-l6lp early-lane_tile-l6lp bench-aerial_engine-l6wm synth-aerial_engine-l6wm \
	early-aerial_engine-l6wm power-gates-l6wm transactions-l6wm memory-schedule-l6wm address-map-mutants-l6wm
.PHONY: $(VARIANT_STEPS)
$(VARIANT_STEPS):
	$(MAKE) --no-print-directory VARIANT=$(lastword $(subst -, ,$@)) $(@:%-$(lastword $(subst -, ,$@))=%)

# Continuous integration: lanes run side by side, and the steps of a lane one after another (scripts/ci.sh). Release
# 1.7, the latest release, over release 1.6's tile: the bench, coverage and mutants of the tile and of 1.7's top
# take a lane each, and the tile's flow to global placement, equivalence and early checks, the top's synthesis and
# early checks, the clock-gate test, the transaction comparison with release 1.6, the memory schedule test and the
# address-map mutants a third. The released designs' sources are frozen: CI holds them to their digests, and leaves
# their benches and mutants to their own make signoff and their layouts to make layouts-1.0 to layouts-1.7. A lane's jobs go to its sign-off
# simulations and to synthesis, layout and equivalence threads, and the lanes' jobs add up to the machine's 15 cores.
CI_LANES = tile top flow
CI_JOBS_tile = 6
CI_JOBS_top = 6
CI_JOBS_flow = 3
CI_STEPS_tile = bench-lane_tile-l6lp
CI_STEPS_top = bench-aerial_engine-l6wm
CI_STEPS_flow = source-digests synth-lane_tile-l6lp findings-lane_tile-l6lp equivalence-lane_tile-l6lp \
	floorplan-lane_tile-l6lp early-lane_tile-l6lp synth-aerial_engine-l6wm early-aerial_engine-l6wm power-gates-l6wm \
	transactions-l6wm memory-schedule-l6wm address-map-mutants-l6wm
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

# Released designs' sources, bench and cases against the digests recorded with the core reset's minimum length, each
# variant's patched copy
# made first: their sources are frozen, and their mutants run in their own make signoff
RELEASED_DESIGNS = design.json $(addprefix designs/,lane_tile.json lane_tile_l6.json aerial_engine_l6.json \
	aerial_engine_l6eco.json lane_tile_1g25.json aerial_engine_1g25.json lane_tile_1g25sp.json aerial_engine_1g25sp.json \
	aerial_engine_1g25m1.json lane_tile_l6lp.json aerial_engine_l6lp.json aerial_engine_l6wm.json)
RELEASED_PATCHED = l6eco 1g25 1g25sp 1g25m1 l6lp l6wm
RELEASED_SOURCES = runs/release_sources.txt

.PHONY: released-sources source-digests
released-sources:
	@for variant in $(RELEASED_PATCHED); do \
		$(MAKE) --no-print-directory VARIANT=$$variant build/$$variant/src/patched.sha || exit 1; \
	done

source-digests: released-sources
	python3 scripts/source_digest.py check $(RELEASED_SOURCES) $(RELEASED_DESIGNS)

# The lanes share releases 1.6's and 1.7's patched sources, so they are made before the lanes start
ci:
	@$(MAKE) --no-print-directory VARIANT=l6lp build/l6lp/src/patched.sha
	@$(MAKE) --no-print-directory VARIANT=l6wm build/l6wm/src/patched.sha
	@MAKE="$(MAKE)" bash scripts/ci.sh $(foreach lane,$(CI_LANES),"$(lane) $(CI_JOBS_$(lane)) $(CI_STEPS_$(lane))")

# Full sign-off: both levels rebuilt to GDS at a pinned thread count, the sign-off command on each, the own checks
# on the same layouts, and one summary of every verdict in build/signoff_run/summary.txt
SIGNOFF_THREADS = 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff:
	VARIANT=$(VARIANT) PNR_THREADS=$(SIGNOFF_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_run.sh

# Make the other releases' files that the full run reads: sign-off's frozen starts, release 1.2's files for release
# 1.6's drop-in targets and release 1.4's top for release 1.5's targets. The list is read here, after every include,
# because release 1.5 sets its frozen starts after the frozen-starts rule has been read.
.PHONY: references
references: $(FROZEN_STARTS) $(DROP_IN_REFERENCES) $(METAL_START_GDS)

# Released layouts: build both levels of a release to GDS at the pinned thread count, and compare their DEF and
# GDS with the digests of its release run's build (a GDS without its header dates, which the writer stamps per run).
# Every release is commit d44ee17, each top with the core reset's minimum length made on it as an ECO: release 1.0 is
# built without VARIANT, 1.1 with VARIANT=l6, 1.2 with VARIANT=l6eco, 1.3 with VARIANT=1g25, 1.4 with
# VARIANT=1g25sp, 1.5 with VARIANT=1g25m1, 1.6 with VARIANT=l6lp and 1.7 with VARIANT=l6wm over release 1.6's tile.
RELEASE_LAYOUTS_1.0 = runs/release_1.0_layouts.txt
RELEASE_LAYOUTS_1.1 = runs/release_1.1_layouts.txt
RELEASE_LAYOUTS_1.2 = runs/release_1.2_layouts.txt
RELEASE_LAYOUTS_1.3 = runs/release_1.3_layouts.txt
RELEASE_LAYOUTS_1.4 = runs/release_1.4_layouts.txt
RELEASE_LAYOUTS_1.5 = runs/release_1.5_layouts.txt
RELEASE_LAYOUTS_1.6 = runs/release_1.6_layouts.txt
RELEASE_LAYOUTS_1.7 = runs/release_1.7_layouts.txt
RELEASE_VARIANT_1.0 =
RELEASE_VARIANT_1.1 = l6
RELEASE_VARIANT_1.2 = l6eco
RELEASE_VARIANT_1.3 = 1g25
RELEASE_VARIANT_1.4 = 1g25sp
RELEASE_VARIANT_1.5 = 1g25m1
RELEASE_VARIANT_1.6 = l6lp
RELEASE_VARIANT_1.7 = l6wm
LAYOUT_FILES = $(foreach level,$(LAYOUT_DESIGNS),$(1)/$(level)/final.def $(1)/$(level)/final.gds)

.PHONY: layouts-1.0 layouts-1.1 layouts-1.2 layouts-1.3 layouts-1.4 layouts-1.5 layouts-1.6 layouts-1.7
layouts-1.0 layouts-1.1 layouts-1.2 layouts-1.3 layouts-1.4 layouts-1.5 layouts-1.6 layouts-1.7: layouts-%:
ifneq ($(VARIANT),)
	$(error $@ builds its release's own variant: call it without VARIANT)
endif
	$(MAKE) --no-print-directory VARIANT=$(RELEASE_VARIANT_$*) route-lane_tile gds-lane_tile views-lane_tile \
		route-aerial_engine gds-aerial_engine PNR_THREADS=$(SIGNOFF_THREADS)
	python3 scripts/layout_digest.py check $(RELEASE_LAYOUTS_$*) \
		$(call LAYOUT_FILES,build$(RELEASE_VARIANT_$*:%=/%))
