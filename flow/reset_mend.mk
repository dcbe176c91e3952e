# The core reset's minimum length, made as an ECO on each routed top
#
# rtl/aerial_engine.sv holds the core reset low for at least four cycles (the specification, section Resets). A top
# that the flow places and routes here is built from its sources without that change, as at its release, with
# eco/reset_mend/reset_mend_rtl.patch taken back out of a copy of aerial_engine.sv, and the change is then made on
# the routed database by flow/eco.tcl from eco/reset_mend/reset_mend_eco.v. Sign-off reads the top synthesized from
# the sources as they are, in synth/, and proves the layout equal to it. A top that is itself an ECO or a metal
# change of another release's top (releases 1.2 and 1.5) starts from that release's changed top.

RESET_MEND_PATCH = eco/reset_mend/reset_mend_rtl.patch
RESET_MEND_NETLIST = eco/reset_mend/reset_mend_eco.v

ifneq ($(filter aerial_engine,$(FLOW_DESIGNS)),)

# The start's sources: the top's own file with the change taken out, the rest as they are
START_RTL = $(B)/start/rtl
START_RTL_aerial_engine := $(patsubst %/aerial_engine.sv,$(START_RTL)/aerial_engine.sv,$(RTL_aerial_engine))

$(START_RTL)/aerial_engine.sv: $(call CONTENT,$(RESET_MEND_PATCH)) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; cp $(filter %/aerial_engine.sv,$(RTL_aerial_engine)) $$new && \
		patch --quiet --no-backup-if-mismatch -R $$new < $(RESET_MEND_PATCH) && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The start is synthesized into the top's folder, where the floorplan reads it
$(B)/aerial_engine/synth.sha $(B)/aerial_engine/1_synth.v: private RTL_aerial_engine := $(START_RTL_aerial_engine)
$(B)/aerial_engine/synth.sha: $(START_RTL)/aerial_engine.sv

# The top as sign-off reads it, synthesized from the sources as they are
$(B)/aerial_engine/synth/synth.sha: $(ECO_SOURCES) FORCE
	$(call STAMP,$(RTL_aerial_engine) $(CONSTRAINTS)/aerial_engine/func.sdc $(SYNTH_INPUTS) $(MACRO_LIBS_aerial_engine),$(BLACKBOXES_aerial_engine) $(SS_LIBS))

$(B)/aerial_engine/synth/1_synth.v: $(B)/aerial_engine/synth/synth.sha
	$(call SYNTH,aerial_engine,$(@D),)

route-aerial_engine synth-aerial_engine: $(B)/aerial_engine/synth/1_synth.v

# Finish the start, then make the change on it
$(B)/aerial_engine/start_final.odb: $(B)/aerial_engine/9_detail_route.odb \
		$(call CONTENT,flow/finish.tcl flow/start_finish.tcl)
	$(call PNR_RUN,aerial_engine,start_finish)

$(B)/aerial_engine/final.odb: export ECO_START = $(B)/aerial_engine/start_final.odb
$(B)/aerial_engine/final.odb: export ECO_NETLIST = $(RESET_MEND_NETLIST)
$(B)/aerial_engine/final.odb: export ECO_PREFIX = eco_rm
$(B)/aerial_engine/final.odb: $(B)/aerial_engine/start_final.odb $(TILE_VIEWS) \
		$(call CONTENT,flow/common.tcl flow/eco.tcl $(RESET_MEND_NETLIST))
	$(call PNR_RUN,aerial_engine,eco)

# The scan chains and the four-state run are those of the changed top
TOP_CHAINS_NETLIST = $(B)/aerial_engine/scan/final.v
FOUR_STATE_TOP = $(B)/aerial_engine/scan/final.v

endif

# Draw release 1.0's top with the change's cells and wires marked, and the area around the core reset register
.PHONY: reset-mend-picture
RESET_MEND_PICTURE = runs/pictures/reset_mend/aerial_engine_reset_mend.png
$(RESET_MEND_PICTURE): build/aerial_engine/final.def build/lane_tile/lane_tile.lef $(call CONTENT,scripts/eco_picture.tcl)
	@mkdir -p $(@D)
	BUILD_DIR=build/aerial_engine TILE_LEF=build/lane_tile/lane_tile.lef PICTURE=$@ PICTURE_RESOLUTION=0.43 \
	PICTURE_AREAS="reset {54 114 84 136}" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -log build/aerial_engine/logs/picture_reset_mend.log -exit scripts/eco_picture.tcl > /dev/null

reset-mend-picture:
	@$(MAKE) --no-print-directory VARIANT= $(RESET_MEND_PICTURE)
