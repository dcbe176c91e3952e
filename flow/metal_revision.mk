# Release 1.5: metal revision 1 of release 1.4, STATUS bit 3 made on 1.4's routed top with its spare cells

ifeq ($(VARIANT),1g25m1)

# The tile and the change's start are release 1.4's, as make VARIANT=1g25sp builds them
METAL_BASE = build/1g25sp
METAL_EDITS = eco/output_held/metal_revision_1.tcl
T = $(METAL_BASE)
FLOW_DESIGNS =
SIGNOFF_CONFIG = signoff/$(1)$(if $(filter lane_tile,$(1)),_1g25sp,_1g25m1).toml
FEED_POINTS = signoff/aerial_engine_1g25sp.sources.toml
TOP_CHAINS_NETLIST = $(B)/aerial_engine/scan/final.v
FOUR_STATE_TOP = $(B)/aerial_engine/scan/final.v
PICTURE_DESIGNS = aerial_engine

# Sign-off holds the tile against release 1.3's pin order, as release 1.4 does, and the top against 1.4's base layers
FROZEN_STARTS = build/1g25/lane_tile/final.def $(METAL_BASE)/aerial_engine/final.def

# Bring release 1.4's and 1.3's files up to date in makes of their own
$(METAL_BASE)/%: FORCE
	@$(MAKE) --no-print-directory VARIANT=1g25sp $@
build/1g25/%: FORCE
	@unset PIN_ORDER PIN_ORDER_DEF SPARE_CELLS && $(MAKE) --no-print-directory VARIANT=1g25 $@

# Edit release 1.4's routed top in metal and via layers alone
$(B)/aerial_engine/final.odb: export METAL_ECO_START = $(METAL_BASE)/aerial_engine/final.odb
$(B)/aerial_engine/final.odb: export METAL_ECO_EDITS = $(METAL_EDITS)
$(B)/aerial_engine/final.odb: $(METAL_BASE)/aerial_engine/final.odb $(METAL_BASE)/aerial_engine/final.def \
		$(addprefix $(METAL_BASE)/lane_tile/,lane_tile.lef lane_tile_ss.lib lane_tile_ff.lib lane_tile_tt.lib) \
		$(call CONTENT,flow/common.tcl flow/metal_eco.tcl flow/metal_edit.tcl $(METAL_EDITS)) | $(ECO_SOURCES)
	$(call PNR_RUN,aerial_engine,metal_eco)

# Survey the nets and spare cells that the change needs on release 1.4's routed top, with the edits' timing
# on placement estimates. The script runs as a layout stage from scripts/, so its log lands beside logs/.
.PHONY: net-survey
net-survey: export SURVEY_START = $(METAL_BASE)/aerial_engine/final.odb
net-survey: export SURVEY_EDITS = $(METAL_EDITS)
net-survey: $(METAL_BASE)/aerial_engine/final.odb $(METAL_BASE)/lane_tile/lane_tile_ss.lib $(METAL_BASE)/lane_tile/lane_tile_ff.lib
	@mkdir -p $(B)/aerial_engine/scripts $(B)/aerial_engine/reports
	@ln -sfn ../1g25sp/lane_tile $(B)/lane_tile
	$(call PNR_RUN,aerial_engine,../scripts/net_survey)

# Draw the change's wires and used spares over the changed top
ECO_PICTURE = $(PICTURES)/aerial_engine_metal.png
METAL_PICTURE_LEFS = $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SRAMS:%=$(PLATFORM)/lef/%.lef) $(METAL_BASE)/lane_tile/lane_tile.lef
$(ECO_PICTURE): $(B)/aerial_engine/final.def $(METAL_BASE)/lane_tile/lane_tile.lef $(call CONTENT,scripts/metal_picture.py)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/metal_picture.py --def $< $(addprefix --lef ,$(METAL_PICTURE_LEFS)) \
		--nets $(B)/aerial_engine/reports/metal_eco_nets.txt --spares $(B)/aerial_engine/reports/metal_eco_spares.txt --out $@

# Synthesize the patched top too, which sign-off proves the changed layout equal to
route-aerial_engine: $(B)/aerial_engine/1_synth.v

endif
