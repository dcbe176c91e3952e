# Pictures of release 1.7's top: its routing congestion and its SRAM end

ifeq ($(VARIANT),l6wm)

.PHONY: congestion-picture sram-end-picture

PICTURE_THREADS = 4

# The pictures are drawn from the top's layout as it stands, and redrawn on every call. They name no layout
# file as a prerequisite, so that a picture never starts the layout stages, which another run may own.
# $(call WHOLE_DEF,FILE) waits up to five minutes for a DEF that a layout run is still writing.
define WHOLE_DEF
@test -f $(1) || { echo "pictures: no $(1)"; exit 1; }
@for attempt in $$(seq 30); do tail -c 64 $(1) | grep -q 'END DESIGN' && exit 0; \
	echo "pictures: waiting for $(1)"; sleep 10; done; echo "pictures: $(1) is not complete"; exit 1
endef

# Route the clock tree stage globally and draw its congestion over the whole die
congestion-picture:
	@mkdir -p $(PICTURES)
	$(call WHOLE_DEF,$(B)/aerial_engine/7_clock_tree.def)
	@BUILD_DIR=$(B)/aerial_engine TILE_LEF=$(T)/lane_tile/lane_tile.lef PICTURE=$(PICTURES)/aerial_engine_congestion.png \
	PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(PICTURE_THREADS) \
		-log $(B)/aerial_engine/logs/picture_congestion.log -exit scripts/congestion_picture.tcl > /dev/null \
		|| { tail -20 $(B)/aerial_engine/logs/picture_congestion.log; exit 1; }
	@grep -h '^congestion picture:' $(B)/aerial_engine/logs/picture_congestion.log

# Draw the routed SRAM end, west of the tiles, over the full height
sram-end-picture:
	@mkdir -p $(PICTURES)
	$(call WHOLE_DEF,$(B)/aerial_engine/final.def)
	@BUILD_DIR=$(B)/aerial_engine TILE_LEF=$(T)/lane_tile/lane_tile.lef PICTURE=$(PICTURES)/aerial_engine_sram_end.png \
	PICTURE_RESOLUTION=0.11 PICTURE_WIDTH=130 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
		-threads $(PICTURE_THREADS) -log $(B)/aerial_engine/logs/picture_sram_end.log -exit scripts/sram_end_picture.tcl \
		> /dev/null || { tail -20 $(B)/aerial_engine/logs/picture_sram_end.log; exit 1; }
	@grep -h '^sram end picture:' $(B)/aerial_engine/logs/picture_sram_end.log

endif
