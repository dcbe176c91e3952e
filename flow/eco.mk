# Release 1.2: the full-scale flag as an ECO on the six-lane derivative's routed top

ECO_SOURCES =
ECO_PICTURE =

# Release 1.2's sources, for the ECO and for its speed grade: copies of rtl/ and tb/ with the ECO's patches, and
# the ECO's bench cases
ifneq ($(filter $(VARIANT),l6eco 1g25 1g25sp 1g25m1 l6lp l6wm),)
CASES = tests/cases_l6eco
CASES_OPTIONS = --full-scale
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(REVISION_PATCHES) $(LOW_POWER_PATCHES) $(WIDE_MEMORY_PATCHES)
ECO_SOURCES = $(B)/src/patched.sha
RTL_DIR = $(B)/src/rtl
TB_DIR = $(B)/src/tb

# The ECO's layout scripts find the tile beside the top, so the ECO links the derivative's tile folder in
$(ECO_SOURCES): $(call CONTENT,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)) $(ECO_PATCHES) $(REVISION_FILES))
	@rm -rf $(B)/src && mkdir -p $(B)/src
	cp -r rtl tb $(B)/src/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch --quiet --no-backup-if-mismatch -p1 -d $(B)/src < $$patch || exit 1; \
	done
	$(if $(filter l6eco,$(VARIANT)),@ln -sfn ../l6/lane_tile $(B)/lane_tile)
	$(if $(filter 1g25m1,$(VARIANT)),@ln -sfn ../1g25sp/lane_tile $(B)/lane_tile)
	$(if $(filter l6wm,$(VARIANT)),@ln -sfn ../l6lp/lane_tile $(B)/lane_tile)
	@sha256sum $(ECO_PATCHES) > $@
endif

ifeq ($(VARIANT),l6eco)

# The tile and the ECO's start are the derivative's, as make VARIANT=l6 builds them
ECO_BASE = build/l6
T = $(ECO_BASE)
FLOW_DESIGNS =
SIGNOFF_CONFIG = signoff/$(1)$(if $(filter lane_tile,$(1)),_l6,_l6_eco).toml
FEED_POINTS = signoff/aerial_engine_l6.sources.toml
TOP_CHAINS_NETLIST = $(B)/aerial_engine/scan/final.v
FOUR_STATE_TOP = $(B)/aerial_engine/scan/final.v
PICTURE_DESIGNS = aerial_engine

# Bring the derivative's files up to date in a make of its own
$(ECO_BASE)/%: FORCE
	@$(MAKE) --no-print-directory VARIANT=l6 $@

# Apply the ECO netlist to the derivative's routed top
ECO_START = $(ECO_BASE)/aerial_engine/final.odb
ECO_NETLIST = eco/full_scale_eco.v

$(B)/aerial_engine/final.odb: export ECO_START := $(ECO_START)
$(B)/aerial_engine/final.odb: export ECO_NETLIST := $(ECO_NETLIST)
$(B)/aerial_engine/final.odb: $(ECO_START) $(ECO_BASE)/aerial_engine/final.def $(TILE_VIEWS) \
		$(call CONTENT,flow/common.tcl flow/eco.tcl $(ECO_NETLIST)) | $(ECO_SOURCES)
	$(call PNR_RUN,aerial_engine,eco)

eco: $(B)/aerial_engine/final.def

# Synthesize the patched top too, which sign-off proves the ECO'd layout equal to
route-aerial_engine: $(B)/aerial_engine/1_synth.v

# Draw the top with the added cells marked, and the two areas that the ECO worked in
ECO_PICTURE = $(PICTURES)/aerial_engine_eco.png
$(ECO_PICTURE): $(B)/aerial_engine/final.def $(TILE_VIEWS) $(call CONTENT,scripts/eco_picture.tcl)
	@mkdir -p $(@D)
	BUILD_DIR=$(B)/aerial_engine TILE_LEF=$(T)/lane_tile/lane_tile.lef PICTURE=$@ PICTURE_RESOLUTION=0.43 \
	PICTURE_AREAS="output {490 110 536.22 160} registers {0 225 75 268.11}" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -log $(B)/aerial_engine/logs/picture_eco.log -exit scripts/eco_picture.tcl > /dev/null

endif

.PHONY: eco

# The ECO's RTL patch with FULL_SCALE at 0 must synthesize to the released tops, byte for byte. Each release's
# package gets FULL_SCALE, the patch goes onto a copy of rtl/, and the top is synthesized beside the release's own.
NEUTRAL = build/eco_neutral
NEUTRAL_FULL_SCALE = 0
NEUTRAL_RELEASES = 1.0 1.1
NEUTRAL_PACKAGE_1.0 = rtl/engine_config.sv
NEUTRAL_PACKAGE_1.1 = rtl/l6/engine_config.sv

.PHONY: eco-neutral
$(NEUTRAL_RELEASES:%=$(NEUTRAL)/%/1_synth.v): RTL_aerial_engine = $(NEUTRAL)/$*/engine_config.sv \
	$(addprefix $(NEUTRAL)/$*/rtl/,$(notdir $(filter-out $(RTL_PACKAGE_FILES),$(sort $(wildcard rtl/*.sv)))))
$(NEUTRAL_RELEASES:%=$(NEUTRAL)/%/1_synth.v): $(NEUTRAL)/%/1_synth.v: eco/full_scale_rtl.patch FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@patch --quiet --no-backup-if-mismatch -p1 -d $(@D) < eco/full_scale_rtl.patch
	@sed "s/^endpackage/  localparam bit FULL_SCALE = 1'b$(NEUTRAL_FULL_SCALE);\n\nendpackage/" $(NEUTRAL_PACKAGE_$*) > $(@D)/engine_config.sv
	$(call SYNTH,aerial_engine,$(@D),)

eco-neutral: $(NEUTRAL_RELEASES:%=$(NEUTRAL)/%/1_synth.v)
	@for release in $(NEUTRAL_RELEASES); do \
		case $$release in 1.0) variant=;; 1.1) variant=l6;; esac; \
		$(MAKE) --no-print-directory VARIANT=$$variant synth-aerial_engine > /dev/null || exit 1; \
		released=build$${variant:+/$$variant}/aerial_engine/1_synth.v; \
		if cmp -s $(NEUTRAL)/$$release/1_synth.v $$released; then \
			echo "eco-neutral: release $$release's top synthesizes from the patched RTL to $$released, byte for byte"; \
		else echo "eco-neutral: release $$release's top from the patched RTL DIFFERS from $$released"; exit 1; fi; \
	done
