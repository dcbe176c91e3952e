# Release 1.4's metal-only trials: metal revision 3 at the top, and a tile register cloned into spare cells

ifeq ($(VARIANT),1g25sp)

METAL = build/1g25sp_metal
METAL_PATCH = eco/revision/metal_revision_3.patch

.PHONY: metal-lane_tile metal-aerial_engine metal-trials

# Edit each routed level in metal and via layers alone. The layout scripts take their folder from B, which is
# set for these recipes alone, so that release 1.4's own stages keep theirs.
METAL_BASE := $(B)
$(LAYOUT_DESIGNS:%=$(METAL)/%/final.odb): private B = $(METAL)
$(LAYOUT_DESIGNS:%=$(METAL)/%/final.odb): private PNR_THREADS = $(SIGNOFF_THREADS)
$(METAL)/lane_tile/final.odb: private export METAL_ECO_START = $(METAL_BASE)/lane_tile/final.odb
$(METAL)/lane_tile/final.odb: private export METAL_ECO_EDITS = eco/revision/metal_lane_tile.tcl
$(METAL)/aerial_engine/final.odb: private export METAL_ECO_START = $(METAL_BASE)/aerial_engine/final.odb
$(METAL)/aerial_engine/final.odb: private export METAL_ECO_EDITS = eco/revision/metal_aerial_engine.tcl
$(LAYOUT_DESIGNS:%=$(METAL)/%/final.odb): $(METAL)/%/final.odb: $(METAL_BASE)/%/final.odb $(METAL_BASE)/%/final.def \
		$(call CONTENT,flow/common.tcl flow/metal_eco.tcl flow/metal_edit.tcl eco/revision/metal_%.tcl)
	$(call PNR_RUN,$*,metal_eco)

# The top's scripts read the tile's views beside it, so release 1.4's are linked in
METAL_TILE_VIEWS = $(addprefix $(METAL)/lane_tile/,$(notdir $(TILE_VIEWS)))
$(METAL_TILE_VIEWS): $(METAL)/lane_tile/%: $(METAL_BASE)/lane_tile/%
	@mkdir -p $(@D)
	ln -sfn $(CURDIR)/$< $@
$(METAL)/aerial_engine/final.odb: $(METAL_TILE_VIEWS)

$(LAYOUT_DESIGNS:%=$(METAL)/%/final.def): %.def: %.odb
	@test -f $@

# Merge the cell layouts, and at the top release 1.4's tile
$(LAYOUT_DESIGNS:%=$(METAL)/%/final.gds): $(METAL)/%/final.gds: $(METAL)/%/final.def $(call CONTENT,flow/gds.py)
	@echo "gds: $* of the metal trial"
	@python3 flow/gds.py --def $< --top $* --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS_$*)) \
		$(addprefix --gds ,$(GDS_BLOCKS_$*) $(CELL_GDS)) --black-box 'fakeram_*' --out $@ \
		> $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }
	@grep -h '^gds: wrote' $(@D)/logs/gds.log
$(METAL)/aerial_engine/final.gds: $(GDS_BLOCKS_aerial_engine)

# Release 1.4's sources with metal revision 3
$(METAL)/src/patched.sha: $(ECO_SOURCES) $(call CONTENT,$(METAL_PATCH))
	@rm -rf $(METAL)/src && mkdir -p $(METAL)/src
	cp -r $(METAL_BASE)/src/rtl $(METAL_BASE)/src/tb $(METAL)/src/
	patch --quiet --no-backup-if-mismatch -p1 -d $(METAL)/src < $(METAL_PATCH)
	@sha256sum $(ECO_PATCHES) $(METAL_PATCH) > $@

# Synthesize the top from them, which sign-off proves the trial's layout equal to
METAL_RTL_aerial_engine := $(patsubst $(RTL_DIR)/%,$(METAL)/src/rtl/%,$(RTL_aerial_engine))

$(METAL)/aerial_engine/synth.sha: $(METAL)/src/patched.sha FORCE
	$(call STAMP,$(METAL_RTL_aerial_engine) $(CONSTRAINTS)/aerial_engine/func.sdc $(SYNTH_INPUTS) \
		$(MACRO_LIBS_aerial_engine),$(BLACKBOXES_aerial_engine) $(SS_LIBS))

$(METAL)/aerial_engine/1_synth.v: private RTL_aerial_engine = $(METAL_RTL_aerial_engine)
$(METAL)/aerial_engine/1_synth.v: $(METAL)/aerial_engine/synth.sha
	$(call SYNTH,aerial_engine,$(@D),)

metal-lane_tile: $(METAL)/lane_tile/final.def $(METAL)/lane_tile/final.gds
metal-aerial_engine: $(METAL)/aerial_engine/final.def $(METAL)/aerial_engine/final.gds $(METAL)/aerial_engine/1_synth.v
metal-trials: metal-lane_tile metal-aerial_engine

# Sign off each trial on its own configuration, the tile first, since the top's levels check reads 1.4's tile run
.PHONY: metal-signoff
metal-signoff: metal-trials
	signoff run signoff/lane_tile_1g25sp_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/aerial_engine_1g25sp_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

endif
