# Release 1.7: release 1.6 with its eight SRAMs as three 256x256 macros, the top placed and routed afresh over
# release 1.6's tile in release 1.2's outline

WIDE_MEMORY_PATCHES =

ifeq ($(VARIANT),l6wm)

# Release 1.6's sources with the new memory set on top of the low-power patch
WIDE_MEMORY_PATCHES = eco/low_power/low_power_rtl.patch eco/wide_memory/wide_memory_rtl.patch
export SRAMS = fakeram7_256x256
RTL_aerial_engine = $(RTL_PACKAGES) $(addprefix $(RTL_DIR)/,sram_256x256.sv $(filter-out sram_256x128.sv sram_256x64.sv,\
	$(notdir $(filter-out $(RTL_PACKAGE_FILES),$(sort $(wildcard rtl/*.sv))))))
RTL_lane_tile = rtl/l6/engine_config.sv $(addprefix $(RTL_DIR)/,lane_tile.sv $(notdir $(sort $(wildcard rtl/tile_*.sv))) clock_gate.sv)
BENCH_FILES = $(addprefix $(TB_DIR)/,fakeram7_256x256.sv ICGx1_ASAP7_75t_R.sv aerial_engine_tb.sv)
FOUR_STATE_MODELS = tb/fakeram7_256x256.sv tb/ICGx1_ASAP7_75t_R.sv tests/four_state/four_state_tb.sv

# The tile is release 1.6's, built by make VARIANT=l6lp; the top is signed off over its sign-off run
WIDE_MEMORY_TILE = build/l6lp
T = $(WIDE_MEMORY_TILE)
FLOW_DESIGNS = aerial_engine
SIGNOFF_CONFIG = signoff/$(1)$(if $(filter lane_tile,$(1)),_l6lp,_l6wm).toml
FEED_POINTS = signoff/aerial_engine_l6.sources.toml
WIDE_MEMORY_TOP_REFERENCE = build/l6eco/aerial_engine
FROZEN_STARTS = $(WIDE_MEMORY_TOP_REFERENCE)/final.def

# The top keeps release 1.2's pins on their tracks
$(B)/aerial_engine/2_floorplan.odb: private export PIN_ORDER_DEF = $(WIDE_MEMORY_TOP_REFERENCE)/final.def
$(B)/aerial_engine/2_floorplan.odb: private export PIN_EXACT = 1
$(B)/aerial_engine/2_floorplan.odb: $(WIDE_MEMORY_TOP_REFERENCE)/final.def

# The top's mean arrivals must stay within 5 ps of release 1.2's. Release 1.6's roots (clk BUFx12f, pclk BUFx8 with a
# level buffer 20 um west) gave clk +5.7 and +5.0 ps at SS and FF and pclk +17.2 and +10.4 ps, so pclk drops the level
WIDE_MEMORY_CLOCK_ROOTS = clk BUFx12f_ASAP7_75t_SL pclk BUFx8_ASAP7_75t_SL
WIDE_MEMORY_CLOCK_LEVELS =
# With those roots clk came out +7.8 and +6.5 ps: the builder balances the top's registers to the tile's, and 1.6's
# tile has 13 ps more insertion delay in its view than 1.2's. The three hops of clk's trunk from the port to the tree's
# centre, about 100 um each with one load, go at triple width (run C8: +4.3 and +3.9 ps); double width on them (C6)
# and on five levels (C7), and triple width on four (C9) came out later
WIDE_MEMORY_CLOCK_TRUNK = clk 3
$(B)/aerial_engine/7_clock_tree.odb: private export CLOCK_ROOT_MASTERS = $(WIDE_MEMORY_CLOCK_ROOTS)
$(B)/aerial_engine/7_clock_tree.odb: private export CLOCK_ROOT_LEVELS = $(WIDE_MEMORY_CLOCK_LEVELS)
$(B)/aerial_engine/7_clock_tree.odb: private export CLOCK_TRUNK_LEVELS = $(WIDE_MEMORY_CLOCK_TRUNK)
$(B)/aerial_engine/7_clock_tree.odb: $(B)/aerial_engine/clock_roots.sha
$(B)/aerial_engine/clock_roots.sha: FORCE
	$(call STAMP,/dev/null,$(WIDE_MEMORY_CLOCK_ROOTS) $(WIDE_MEMORY_CLOCK_LEVELS) trunk $(WIDE_MEMORY_CLOCK_TRUNK))

# The releases' own makes must not see this build's memories, pins or roots
build/l6lp/%: FORCE
	@unset SRAMS OUTLINE_DEF CLOCK_ROOT_MASTERS CLOCK_ROOT_LEVELS CLOCK_TRUNK_LEVELS PIN_EXACT PIN_ORDER PIN_ORDER_DEF SPARE_CELLS && \
		$(MAKE) --no-print-directory VARIANT=l6lp $@
build/l6eco/%: FORCE
	@unset SRAMS OUTLINE_DEF CLOCK_ROOT_MASTERS CLOCK_ROOT_LEVELS CLOCK_TRUNK_LEVELS PIN_EXACT PIN_ORDER PIN_ORDER_DEF SPARE_CELLS && \
		$(MAKE) --no-print-directory VARIANT=l6eco $@

endif

# Drop-in targets against release 1.2's top and release 1.6's tile: outline and pins, mean clock arrivals, the
# memories and their clocks, and the tile's layout
ifeq ($(VARIANT),l6wm)
WIDE_MEMORY_TILE_LAYOUTS = runs/release_1.6_layouts.txt
DROP_IN_INPUTS = --tile-def $(WIDE_MEMORY_TILE)/lane_tile/final.def --tile-reference $(WIDE_MEMORY_TILE)/lane_tile/final.def \
	--top-def $(call CHECK_DEF,aerial_engine) --top-reference $(WIDE_MEMORY_TOP_REFERENCE)/final.def \
	--clock-reports $(B)/aerial_engine/reports/clock_ss.rpt $(B)/aerial_engine/reports/clock_ff.rpt \
	--clock-references $(WIDE_MEMORY_TOP_REFERENCE)/reports/clock_ss.rpt $(WIDE_MEMORY_TOP_REFERENCE)/reports/clock_ff.rpt \
	--memories fakeram7_256x256=3 \
	--tile-layouts $(WIDE_MEMORY_TILE_LAYOUTS) $(WIDE_MEMORY_TILE)/lane_tile/final.def $(WIDE_MEMORY_TILE)/lane_tile/final.gds
DROP_IN_TARGETS = python3 scripts/drop_in_targets.py $(DROP_IN_INPUTS)
WIDE_MEMORY_TARGET_INPUTS = $(B)/aerial_engine/reports/clock_ss.rpt $(B)/aerial_engine/reports/clock_ff.rpt \
	$(WIDE_MEMORY_TOP_REFERENCE)/reports/clock_ss.rpt $(WIDE_MEMORY_TOP_REFERENCE)/reports/clock_ff.rpt \
	$(WIDE_MEMORY_TILE)/lane_tile/final.def $(WIDE_MEMORY_TILE)/lane_tile/final.gds

targets: $(WIDE_MEMORY_TARGET_INPUTS)

# The drop-in targets on broken copies of the inputs, each of which must fail
.PHONY: targets-broken-drop-in
targets-broken-drop-in: $(WIDE_MEMORY_TARGET_INPUTS)
	python3 tests/low_power/drop_in_broken.py $(DROP_IN_INPUTS) --work $(B)/drop_in_broken
endif

# Release 1.2's top and its clock reports, and this build's clock reports, are made in the layout step (make
# references), because the first make to build them prints their layout stages into its own log
ifeq ($(VARIANT),l6wm)
DROP_IN_REFERENCES = $(WIDE_MEMORY_TARGET_INPUTS)

# The power breakdown reads both levels' sign-off runs
POWER_SIGNOFF_TILE = build/signoff/lane_tile_l6lp
POWER_SIGNOFF_TOP = build/signoff/aerial_engine_l6wm
endif
