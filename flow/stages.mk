# Layout stages

LAYOUT_DESIGNS = lane_tile aerial_engine
TILE_VIEWS = build/lane_tile/lane_tile.lef build/lane_tile/lane_tile_ss.lib build/lane_tile/lane_tile_ff.lib

# Name the tile stage that CI reads, and the check that CI runs on it
TILE_PLACED = 5_global_place
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py lane_tile build/lane_tile/$(TILE_PLACED).def

.PHONY: $(LAYOUT_DESIGNS:%=place-%) abstract-lane_tile $(LAYOUT_DESIGNS:%=picture-%) check-floorplan layout

# Run each stage on the one before it, writing its database and DEF
$(LAYOUT_DESIGNS:%=build/%/2_floorplan.odb): build/%/2_floorplan.odb: build/%/1_synth.v \
		$(call CONTENT,flow/common.tcl flow/floorplan.tcl constraints/%/func.sdc)
	$(call PNR_RUN,$*,floorplan)

$(LAYOUT_DESIGNS:%=build/%/3_power_grid.odb): build/%/3_power_grid.odb: build/%/2_floorplan.odb \
		$(call CONTENT,flow/power_grid.tcl)
	$(call PNR_RUN,$*,power_grid)

$(LAYOUT_DESIGNS:%=build/%/4_scan.odb): build/%/4_scan.odb: build/%/3_power_grid.odb \
		$(call CONTENT,flow/scan.tcl)
	$(call PNR_RUN,$*,scan)

$(LAYOUT_DESIGNS:%=build/%/5_global_place.odb): build/%/5_global_place.odb: build/%/4_scan.odb \
		$(call CONTENT,flow/global_place.tcl)
	$(call PNR_RUN,$*,global_place)

$(LAYOUT_DESIGNS:%=build/%/6_detail_place.odb): build/%/6_detail_place.odb: build/%/5_global_place.odb \
		$(call CONTENT,flow/detail_place.tcl)
	$(call PNR_RUN,$*,detail_place)

# Build the top on the placed tile's views
build/aerial_engine/2_floorplan.odb: $(TILE_VIEWS)

# Take each DEF with its database
$(foreach stage,2_floorplan 3_power_grid 4_scan 5_global_place 6_detail_place,$(LAYOUT_DESIGNS:%=build/%/$(stage).def)): %.def: %.odb
	@test -f $@

# Write the tile's views one corner a session, the slow one first, since it also writes the LEF
build/lane_tile/lane_tile_ss.lib: export CORNER = SS
build/lane_tile/lane_tile_ff.lib: export CORNER = FF
build/lane_tile/lane_tile_%.lib: build/lane_tile/6_detail_place.odb build/lane_tile/views.sdc \
		$(call CONTENT,flow/common.tcl flow/abstract.tcl)
	$(call PNR_RUN,lane_tile,abstract)
	cp build/lane_tile/logs/abstract.log build/lane_tile/logs/abstract_$*.log
build/lane_tile/lane_tile_ff.lib: | build/lane_tile/lane_tile_ss.lib
build/lane_tile/lane_tile.lef: build/lane_tile/lane_tile_ss.lib
	@test -f $@

# Draw a placed level
$(LAYOUT_DESIGNS:%=build/%/reports/6_detail_place.png): build/%/reports/6_detail_place.png: build/%/6_detail_place.def \
		$(call CONTENT,flow/picture.tcl)
	DESIGN=$* BUILD_DIR=build/$* QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -log build/$*/logs/picture.log -exit flow/picture.tcl > /dev/null

# Check both levels against the floorplan and scan targets
check-floorplan: build/lane_tile/6_detail_place.def build/aerial_engine/6_detail_place.def $(TILE_VIEWS)
	python3 scripts/check_floorplan.py lane_tile build/lane_tile/6_detail_place.def
	python3 scripts/check_floorplan.py aerial_engine build/aerial_engine/6_detail_place.def

place-lane_tile: build/lane_tile/6_detail_place.def
place-aerial_engine: build/aerial_engine/6_detail_place.def
abstract-lane_tile: $(TILE_VIEWS)
picture-lane_tile: build/lane_tile/reports/6_detail_place.png
picture-aerial_engine: build/aerial_engine/reports/6_detail_place.png
layout: check-floorplan picture-lane_tile picture-aerial_engine
