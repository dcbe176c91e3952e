# Release 1.6: the low-power build of release 1.2, placed and routed afresh at 888.8 ps in release 1.2's outlines

LOW_POWER_PATCHES =

ifeq ($(VARIANT),l6lp)

# Release 1.2's sources with the tile's clock gates on top of the full-scale patch
LOW_POWER_PATCHES = eco/low_power/low_power_rtl.patch

# The tile takes the six-lane package, as release 1.2's tile and its bench do
RTL_lane_tile = rtl/l6/engine_config.sv $(addprefix $(RTL_DIR)/,lane_tile.sv $(notdir $(sort $(wildcard rtl/tile_*.sv))) clock_gate.sv)

# Sign-off holds the tile's outline and pins against release 1.2's routed tile, and the top's against 1.2's routed
# top, so both are built in makes of their own before sign-off reads them
LOW_POWER_TILE = build/l6/lane_tile
LOW_POWER_TOP = build/l6eco/aerial_engine
FROZEN_STARTS = $(LOW_POWER_TILE)/final.def $(LOW_POWER_TOP)/final.def
FEED_POINTS = signoff/aerial_engine_l6.sources.toml

# The tile keeps release 1.2's outline, and the top release 1.2's pins on their tracks
$(B)/lane_tile/2_floorplan.odb: private export OUTLINE_DEF = $(LOW_POWER_TILE)/final.def
$(B)/lane_tile/2_floorplan.odb: $(LOW_POWER_TILE)/final.def
$(B)/aerial_engine/2_floorplan.odb: private export PIN_ORDER_DEF = $(LOW_POWER_TOP)/final.def
$(B)/aerial_engine/2_floorplan.odb: private export PIN_EXACT = 1
$(B)/aerial_engine/2_floorplan.odb: $(LOW_POWER_TOP)/final.def

# The top's mean arrivals must stay within 5 ps of release 1.2's. With the tree builder's own roots, clk came out
# 7.0 ps (SS) and 4.5 ps (FF) late, and pclk 19.6 ps and 15.3 ps early with two levels where release 1.2's has three,
# so clk's root is a smaller buffer and pclk's gets a level back, a buffer 20 um from it
LOW_POWER_CLOCK_ROOTS = clk BUFx12f_ASAP7_75t_SL pclk BUFx8_ASAP7_75t_SL
LOW_POWER_CLOCK_LEVELS = pclk BUFx12f_ASAP7_75t_SL -20 0
$(B)/aerial_engine/7_clock_tree.odb: private export CLOCK_ROOT_MASTERS = $(LOW_POWER_CLOCK_ROOTS)
$(B)/aerial_engine/7_clock_tree.odb: private export CLOCK_ROOT_LEVELS = $(LOW_POWER_CLOCK_LEVELS)
$(B)/aerial_engine/7_clock_tree.odb: $(B)/aerial_engine/clock_roots.sha
$(B)/aerial_engine/clock_roots.sha: FORCE
	$(call STAMP,/dev/null,$(LOW_POWER_CLOCK_ROOTS) $(LOW_POWER_CLOCK_LEVELS))

# The power windows time the sign-off runs' own parasitics, so they follow make signoff
POWER_SIGNOFF_TILE = build/signoff/lane_tile_l6lp
POWER_SIGNOFF_TOP = build/signoff/aerial_engine_l6lp

# Gate-level runs of the power windows, which need no sign-off run
.PHONY: power-activity
power-activity: $(foreach level,lane_tile aerial_engine,$(foreach run,workload impulse saturation,$(B)/power/activity/$(level)_$(run).done))

# The releases' own makes must not see this build's outline or pins
build/l6/%: FORCE
	@unset OUTLINE_DEF CLOCK_ROOT_MASTERS CLOCK_ROOT_LEVELS PIN_EXACT PIN_ORDER PIN_ORDER_DEF SPARE_CELLS && $(MAKE) --no-print-directory VARIANT=l6 $@
build/l6eco/%: FORCE
	@unset OUTLINE_DEF CLOCK_ROOT_MASTERS CLOCK_ROOT_LEVELS PIN_EXACT PIN_ORDER PIN_ORDER_DEF SPARE_CELLS && $(MAKE) --no-print-directory VARIANT=l6eco $@

endif

# Drop-in targets against release 1.2: outlines, the top's pins, the top's mean clock arrivals, the SRAM clocks and
# the streaming part's power, beside release 1.2's figures
ifeq ($(VARIANT),l6lp)
DROP_IN_REFERENCE_POWER = runs/power_windows_1.2.txt

# Release 1.2's tile and its top's clock reports are made in the layout step (make references), because the first
# make to build them prints their layout stages into its own log
DROP_IN_REFERENCES = $(LOW_POWER_TILE)/final.def $(LOW_POWER_TOP)/reports/clock_ss.rpt $(LOW_POWER_TOP)/reports/clock_ff.rpt
DROP_IN_INPUTS = --tile-def $(call CHECK_DEF,lane_tile) --tile-reference $(LOW_POWER_TILE)/final.def \
	--top-def $(call CHECK_DEF,aerial_engine) --top-reference $(LOW_POWER_TOP)/final.def \
	--clock-reports $(B)/aerial_engine/reports/clock_ss.rpt $(B)/aerial_engine/reports/clock_ff.rpt \
	--clock-references $(LOW_POWER_TOP)/reports/clock_ss.rpt $(LOW_POWER_TOP)/reports/clock_ff.rpt \
	--windows $(B)/power/windows.txt --windows-reference $(DROP_IN_REFERENCE_POWER)
DROP_IN_TARGETS = python3 scripts/drop_in_targets.py $(DROP_IN_INPUTS)

targets: $(B)/aerial_engine/reports/clock_ss.rpt $(B)/aerial_engine/reports/clock_ff.rpt $(DROP_IN_REFERENCES) \
	$(B)/power/windows.txt $(DROP_IN_REFERENCE_POWER)

# The drop-in targets on broken copies of the inputs, each of which must fail
.PHONY: targets-broken-drop-in
targets-broken-drop-in: $(B)/aerial_engine/reports/clock_ss.rpt $(B)/aerial_engine/reports/clock_ff.rpt \
		$(DROP_IN_REFERENCES) $(B)/power/windows.txt $(DROP_IN_REFERENCE_POWER)
	python3 tests/low_power/drop_in_broken.py $(DROP_IN_INPUTS) --work $(B)/drop_in_broken
endif
