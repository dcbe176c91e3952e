# Layout stages

LAYOUT_DESIGNS = lane_tile aerial_engine
TILE_VIEWS = $(T)/lane_tile/lane_tile.lef $(T)/lane_tile/lane_tile_ss.lib $(T)/lane_tile/lane_tile_ff.lib \
	$(T)/lane_tile/lane_tile_tt.lib

# Levels that the flow builds here: an ECO variant takes its tile and its start from the release it changes
FLOW_DESIGNS ?= $(LAYOUT_DESIGNS)

# Name the tile stage that CI reads, and the check that CI runs on it
TILE_PLACED = 5_global_place
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py lane_tile $(B)/lane_tile/$(TILE_PLACED).def

.PHONY: $(LAYOUT_DESIGNS:%=place-%) abstract-lane_tile $(LAYOUT_DESIGNS:%=picture-%) check-floorplan layout \
	$(LAYOUT_DESIGNS:%=route-%) $(LAYOUT_DESIGNS:%=gds-%) views-lane_tile pictures

# Run each stage on the one before it, writing its database and DEF
$(FLOW_DESIGNS:%=$(B)/%/2_floorplan.odb): $(B)/%/2_floorplan.odb: $(B)/%/1_synth.v \
		$(call CONTENT,flow/common.tcl flow/floorplan.tcl $(CONSTRAINTS)/%/func.sdc)
	$(call PNR_RUN,$*,floorplan)

$(FLOW_DESIGNS:%=$(B)/%/3_power_grid.odb): $(B)/%/3_power_grid.odb: $(B)/%/2_floorplan.odb \
		$(call CONTENT,flow/power_grid.tcl)
	$(call PNR_RUN,$*,power_grid)

$(FLOW_DESIGNS:%=$(B)/%/4_scan.odb): $(B)/%/4_scan.odb: $(B)/%/3_power_grid.odb \
		$(call CONTENT,flow/scan.tcl)
	$(call PNR_RUN,$*,scan)

$(FLOW_DESIGNS:%=$(B)/%/5_global_place.odb): $(B)/%/5_global_place.odb: $(B)/%/4_scan.odb \
		$(call CONTENT,flow/global_place.tcl)
	$(call PNR_RUN,$*,global_place)

$(FLOW_DESIGNS:%=$(B)/%/6_detail_place.odb): $(B)/%/6_detail_place.odb: $(B)/%/5_global_place.odb \
		$(call CONTENT,flow/detail_place.tcl)
	$(call PNR_RUN,$*,detail_place)

$(FLOW_DESIGNS:%=$(B)/%/7_clock_tree.odb): $(B)/%/7_clock_tree.odb: $(B)/%/6_detail_place.odb \
		$(call CONTENT,flow/clock_tree.tcl)
	$(call PNR_RUN,$*,clock_tree)

$(FLOW_DESIGNS:%=$(B)/%/8_global_route.odb): $(B)/%/8_global_route.odb: $(B)/%/7_clock_tree.odb \
		$(call CONTENT,flow/global_route.tcl)
	$(call PNR_RUN,$*,global_route)

$(FLOW_DESIGNS:%=$(B)/%/9_detail_route.odb): $(B)/%/9_detail_route.odb: $(B)/%/8_global_route.odb \
		$(call CONTENT,flow/detail_route.tcl)
	$(call PNR_RUN,$*,detail_route)

# The top's final database is an ECO's on its finished start (flow/reset_mend.mk)
$(patsubst %,$(B)/%/final.odb,$(filter-out aerial_engine,$(FLOW_DESIGNS))): $(B)/%/final.odb: $(B)/%/9_detail_route.odb \
		$(call CONTENT,flow/finish.tcl)
	$(call PNR_RUN,$*,finish)

# Build the top on the routed tile's views
$(B)/aerial_engine/2_floorplan.odb: $(TILE_VIEWS)

# Take each DEF with its database
LAYOUT_STAGES = 2_floorplan 3_power_grid 4_scan 5_global_place 6_detail_place 7_clock_tree 8_global_route 9_detail_route final
$(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DESIGNS:%=$(B)/%/$(stage).def)): %.def: %.odb
	@test -f $@

# Report the insertion delay and skew of a finished level, one corner a session. The report runs as a layout
# stage from scripts/, so its log lands in scripts/ beside logs/ and is kept there by corner.
define CLOCK_REPORT
@mkdir -p $(B)/$(1)/scripts
$(call PNR_RUN,$(1),../scripts/clock_report)
@mv $(B)/$(1)/scripts/clock_report.log $(B)/$(1)/logs/clock_report_$(2).log
endef
$(LAYOUT_DESIGNS:%=$(B)/%/reports/clock_ss.rpt): export CORNER = SS
$(LAYOUT_DESIGNS:%=$(B)/%/reports/clock_ff.rpt): export CORNER = FF
$(LAYOUT_DESIGNS:%=$(B)/%/reports/clock_ss.rpt): $(B)/%/reports/clock_ss.rpt: $(B)/%/final.odb \
		$(call CONTENT,flow/common.tcl scripts/clock_report.tcl)
	$(call CLOCK_REPORT,$*,ss)
$(LAYOUT_DESIGNS:%=$(B)/%/reports/clock_ff.rpt): $(B)/%/reports/clock_ff.rpt: $(B)/%/final.odb \
		$(call CONTENT,flow/common.tcl scripts/clock_report.tcl) | $(B)/%/reports/clock_ss.rpt
	$(call CLOCK_REPORT,$*,ff)
$(B)/aerial_engine/reports/clock_ss.rpt: $(T)/lane_tile/reports/clock_ss.rpt
$(B)/aerial_engine/reports/clock_ff.rpt: $(T)/lane_tile/reports/clock_ff.rpt

# Write the routed tile's views one corner a session, the slow one first, since it also writes the LEF.
# The typical view serves sign-off's typical corner at the top.
$(B)/lane_tile/lane_tile_ss.lib: export CORNER = SS
$(B)/lane_tile/lane_tile_ff.lib: export CORNER = FF
$(B)/lane_tile/lane_tile_tt.lib: export CORNER = TT
$(B)/lane_tile/lane_tile_%.lib: $(B)/lane_tile/final.odb $(B)/lane_tile/views.sdc \
		$(call CONTENT,flow/common.tcl flow/abstract.tcl)
	$(call PNR_RUN,lane_tile,abstract)
	cp $(B)/lane_tile/logs/abstract.log $(B)/lane_tile/logs/abstract_$*.log
$(B)/lane_tile/lane_tile_ff.lib: | $(B)/lane_tile/lane_tile_ss.lib
$(B)/lane_tile/lane_tile_tt.lib: | $(B)/lane_tile/lane_tile_ff.lib
$(B)/lane_tile/lane_tile.lef: $(B)/lane_tile/lane_tile_ss.lib
	@test -f $@

# Draw a placed level
$(LAYOUT_DESIGNS:%=$(B)/%/reports/6_detail_place.png): $(B)/%/reports/6_detail_place.png: $(B)/%/6_detail_place.def \
		$(call CONTENT,flow/picture.tcl)
	DESIGN=$* BUILD_DIR=$(B)/$* QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -log $(B)/$*/logs/picture.log -exit flow/picture.tcl > /dev/null

# Merge the kit's cell layouts into each finished level, and at the top the tile's.
# The SRAMs have no layout in the kit and stay black boxes.
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS_lane_tile = $(CELL_LEFS)
GDS_LEFS_aerial_engine = $(CELL_LEFS) $(SRAMS:%=$(PLATFORM)/lef/%.lef) $(T)/lane_tile/lane_tile.lef
GDS_BLOCKS_aerial_engine = $(T)/lane_tile/final.gds

$(LAYOUT_DESIGNS:%=$(B)/%/final.gds): $(B)/%/final.gds: $(B)/%/final.def $(call CONTENT,flow/gds.py)
	@echo "gds: $*"
	@python3 flow/gds.py --def $< --top $* --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS_$*)) \
		$(addprefix --gds ,$(GDS_BLOCKS_$*) $(CELL_GDS)) --black-box 'fakeram*' --out $@ \
		> $(B)/$*/logs/gds.log 2>&1 || { tail -20 $(B)/$*/logs/gds.log; exit 1; }
	@grep -h '^gds: wrote' $(B)/$*/logs/gds.log
$(B)/aerial_engine/final.gds: $(GDS_BLOCKS_aerial_engine)

# Draw a routed level with the placement's picture script, which reads 6_detail_place.def in its folder:
# the final DEF is linked in under that name, and the tile's LEF beside it
PICTURE_RESOLUTION_lane_tile = 0.24
PICTURE_RESOLUTION_aerial_engine = 0.43

$(LAYOUT_DESIGNS:%=$(PICTURES)/%_routed.png): $(PICTURES)/%_routed.png: $(B)/%/final.def $(TILE_VIEWS) \
		$(call CONTENT,flow/picture.tcl)
	@mkdir -p $(B)/pictures/$* $(B)/pictures/lane_tile $(@D)
	ln -sf $(CURDIR)/$(B)/$*/final.def $(B)/pictures/$*/6_detail_place.def
	ln -sf $(CURDIR)/$(T)/lane_tile/lane_tile.lef $(B)/pictures/lane_tile/lane_tile.lef
	DESIGN=$* BUILD_DIR=$(B)/pictures/$* PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -log $(B)/$*/logs/picture_routed.log -exit flow/picture.tcl > /dev/null

# Check both levels against the floorplan and scan targets
check-floorplan: $(B)/lane_tile/6_detail_place.def $(B)/aerial_engine/6_detail_place.def $(TILE_VIEWS)
	python3 scripts/check_floorplan.py lane_tile $(B)/lane_tile/6_detail_place.def
	python3 scripts/check_floorplan.py aerial_engine $(B)/aerial_engine/6_detail_place.def

place-lane_tile: $(B)/lane_tile/6_detail_place.def
place-aerial_engine: $(B)/aerial_engine/6_detail_place.def
abstract-lane_tile: $(TILE_VIEWS)
picture-lane_tile: $(B)/lane_tile/reports/6_detail_place.png
picture-aerial_engine: $(B)/aerial_engine/reports/6_detail_place.png
layout: check-floorplan picture-lane_tile picture-aerial_engine

# Routed levels, their layouts, the tile's views and the pictures
route-lane_tile: $(T)/lane_tile/final.def $(T)/lane_tile/reports/clock_ss.rpt $(T)/lane_tile/reports/clock_ff.rpt
route-aerial_engine: $(B)/aerial_engine/final.def $(B)/aerial_engine/reports/clock_ss.rpt $(B)/aerial_engine/reports/clock_ff.rpt
gds-lane_tile: $(T)/lane_tile/final.gds
gds-aerial_engine: $(B)/aerial_engine/final.gds
views-lane_tile: $(TILE_VIEWS)
PICTURE_DESIGNS ?= $(LAYOUT_DESIGNS)
pictures: $(PICTURE_DESIGNS:%=$(PICTURES)/%_routed.png) $(ECO_PICTURE)

# Write the top's supply feed points from its routed DEF into the sign-off configuration
.PHONY: feed-points
feed-points: $(B)/aerial_engine/final.def
	python3 scripts/feed_points.py $< $(FEED_POINTS)

# Fail where the committed feed points are not those of this layout
.PHONY: feed-points-check
feed-points-check: feed-points
	git diff --exit-code $(FEED_POINTS)

# Name the placed tile's tap path into the lanes' multipliers and its field-accumulator loops. The script runs as
# a layout stage from scripts/, so its log lands in scripts/ beside logs/ and is moved there.
.PHONY: placed-paths
$(B)/lane_tile/reports/placed_paths.rpt: $(B)/lane_tile/6_detail_place.odb \
		$(call CONTENT,flow/common.tcl scripts/placed_paths.tcl $(CONSTRAINTS)/lane_tile/func.sdc)
	@mkdir -p $(B)/lane_tile/scripts
	$(call PNR_RUN,lane_tile,../scripts/placed_paths)
	@mv $(B)/lane_tile/scripts/placed_paths.log $(B)/lane_tile/logs/placed_paths.log
	@grep -h '^placed paths:' $(B)/lane_tile/logs/placed_paths.log

placed-paths: $(B)/lane_tile/reports/placed_paths.rpt

# Draw a placed level into the variant's pictures, at the routed pictures' resolution
.PHONY: placed-pictures
$(LAYOUT_DESIGNS:%=$(PICTURES)/%_placed.png): $(PICTURES)/%_placed.png: $(B)/%/6_detail_place.def $(TILE_VIEWS) \
		$(call CONTENT,flow/picture.tcl)
	@mkdir -p $(@D)
	DESIGN=$* BUILD_DIR=$(B)/$* PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -log $(B)/$*/logs/picture_placed.log -exit flow/picture.tcl > /dev/null

placed-pictures: $(LAYOUT_DESIGNS:%=$(PICTURES)/%_placed.png)
