# Power breakdown, register load shares and windowed power

.PHONY: power-breakdown power-loads power-windows power-checks

# Levels of the variant: release 1.2 takes the derivative's tile under its own top
ifeq ($(VARIANT),l6eco)
POWER_TILE = $(ECO_BASE)/lane_tile
POWER_TOP = $(B)/aerial_engine
else ifeq ($(VARIANT),l6)
POWER_TILE = $(B)/lane_tile
POWER_TOP =
else
POWER_TILE = $(B)/lane_tile
POWER_TOP = $(B)/aerial_engine
endif
POWER_LEVELS = lane_tile $(if $(POWER_TOP),aerial_engine)

# The top's limits, which state the SRAMs' power beside their Liberty models
POWER_LIMITS = $(patsubst %.toml,%.limits.toml,$(call SIGNOFF_CONFIG,aerial_engine))
POWER_DIR = $(B)/power

# Sign-off power runs of the two levels, each a folder with report.json and power/instances.tsv
POWER_SIGNOFF_TILE ?= $(B)/power_signoff/lane_tile
POWER_SIGNOFF_TOP ?= $(B)/power_signoff/aerial_engine
POWER_SIGNOFF_lane_tile = $(POWER_SIGNOFF_TILE)
POWER_SIGNOFF_aerial_engine = $(POWER_SIGNOFF_TOP)

# Benches: the tile runs in the derivative's bench, the top in its own variant's
POWER_TILE_CASES = tests/cases_l6
POWER_TILE_BENCH = tb/aerial_engine_tb.sv
POWER_TILE_RTL = rtl/l6/engine_config.sv $(filter-out rtl/lane_tile.sv rtl/tile_%.sv rtl/clock_gate.sv,$(filter-out $(RTL_PACKAGE_FILES),$(sort $(wildcard rtl/*.sv))))
POWER_TILE_RTL_FULL = $(POWER_TILE_RTL) $(filter-out %/engine_config.sv,$(RTL_lane_tile))
POWER_BENCH_MODELS = tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv

# The layouts are read as they stand and never rebuilt from here, because their makes belong to other variants
POWER_NEED = @for file in $(1); do test -f $$file || { echo "power: no $$file"; exit 1; }; done

# Layout netlists without taps and fill
$(POWER_DIR)/lane_tile.v: $(call CONTENT,tools/netlist.tcl $(POWER_TILE)/final.def)
	@mkdir -p $(@D)
	$(call POWER_NEED,$(POWER_TILE)/final.def)
	$(call PNR_NETLIST,$(POWER_TILE)/final.def,$@)

# The top's netlist takes the SRAMs and tile as macros, which the layout tool's netlist script does not read
$(POWER_DIR)/aerial_engine.v: tests/power/layout_netlist.tcl $(call CONTENT,$(POWER_TOP)/final.def)
	@mkdir -p $(@D)
	$(call POWER_NEED,$(POWER_TOP)/final.def $(POWER_TILE)/lane_tile.lef)
	DEF=$(POWER_TOP)/final.def NETLIST=$@ MACRO_LEFS="$(SRAMS:%=$(PLATFORM)/lef/%.lef) $(POWER_TILE)/lane_tile.lef" \
		openroad -no_init -no_splash -exit tests/power/layout_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

# Pin directions of the cells, SRAMs and tile
POWER_LEFS = $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SRAMS:%=$(PLATFORM)/lef/%.lef) $(POWER_TILE)/lane_tile.lef

# Breakdown by class and unit of each level
POWER_BREAKDOWN = python3 tests/power/power_breakdown.py $(addprefix --lef ,$(POWER_LEFS))

$(POWER_DIR)/breakdown_lane_tile.txt: tests/power/power_breakdown.py FORCE
	$(call POWER_NEED,$(POWER_TILE)/final.def $(POWER_TILE)/lane_tile.lef)
	$(POWER_BREAKDOWN) --level lane_tile --signoff $(POWER_SIGNOFF_TILE) --def $(POWER_TILE)/final.def --output $@

$(POWER_DIR)/breakdown_aerial_engine.txt: tests/power/power_breakdown.py FORCE
	$(call POWER_NEED,$(POWER_TOP)/final.def $(POWER_TILE)/lane_tile.lef)
	$(POWER_BREAKDOWN) --level aerial_engine --signoff $(POWER_SIGNOFF_TOP) --tile-signoff $(POWER_SIGNOFF_TILE) \
		--limits $(POWER_LIMITS) \
		--def $(POWER_TOP)/final.def --output $@

power-breakdown: $(POWER_LEVELS:%=$(POWER_DIR)/breakdown_%.txt)

# Gate-level runs: the tile's netlist in the derivative's bench, and the top's netlist around RTL tiles
POWER_KIT_CELLS = $(B)/four_state/cells.v
POWER_TOP_TILE_RTL = $(filter %/engine_config.sv %/lane_tile.sv %/clock_gate.sv $(RTL_DIR)/tile_%.sv,$(RTL_aerial_engine))
POWER_FILES_lane_tile = $(POWER_DIR)/lane_tile.v $(POWER_TILE_RTL) $(POWER_BENCH_MODELS) $(POWER_TILE_BENCH)
POWER_FILES_aerial_engine = $(POWER_DIR)/aerial_engine.v $(POWER_TOP_TILE_RTL) $(BENCH_FILES)
POWER_SCOPE_lane_tile = aerial_engine_tb.dut.u_tile0
POWER_SCOPE_aerial_engine = aerial_engine_tb.dut
POWER_CASES_lane_tile = $(POWER_TILE_CASES)
POWER_CASES_aerial_engine = $(CASES)
POWER_TEST_saturation_lane_tile = saturation
POWER_TEST_saturation_aerial_engine = saturation,full_scale,near_full_scale
POWER_PERIOD = 0.8888

# Gate-level run: $(call POWER_SIM,LEVEL,RUN,TEST) writes $(POWER_DIR)/activity/LEVEL_RUN.{log,vcd}
define POWER_SIM
@mkdir -p $(POWER_DIR)/activity
@echo "power: gate-level run $(3) of $(1)"
@$(SIM) $(call SIM_TOP,aerial_engine_tb) $(SIM_NETLIST) +define+POWER_SCOPE=$(POWER_SCOPE_$(1)) +define+POWER_DEPTH=1 \
	$(POWER_KIT_CELLS) $(POWER_FILES_$(1)) tests/power/activity_window.sv \
	+test=$(3) +cases=$(POWER_CASES_$(1)) +power_vcd=$(POWER_DIR)/activity/$(1)_$(2).vcd \
	> $(POWER_DIR)/activity/$(1)_$(2).log 2>&1 || { tail -20 $(POWER_DIR)/activity/$(1)_$(2).log; exit 1; }
@grep -q '^BENCH PASS' $(POWER_DIR)/activity/$(1)_$(2).log || { echo "power: $(1) $(2) did not pass"; exit 1; }
@grep -h 'power-window' $(POWER_DIR)/activity/$(1)_$(2).log
endef

# Activity of the windows: the workload run gives the whole run and its streaming part
define POWER_ACTIVITY
python3 tests/power/vcd_activity.py --vcd $(POWER_DIR)/activity/$(1)_$(2).vcd --scope $(POWER_SCOPE_$(1)) --period $(POWER_PERIOD) \
	$(3) --output $(POWER_DIR)/activity/$(1)_{window}.tcl
rm $(POWER_DIR)/activity/$(1)_$(2).vcd
endef

$(POWER_DIR)/activity/%_workload.done: $(POWER_DIR)/%.v $(POWER_KIT_CELLS) tests/power/activity_window.sv tests/power/vcd_activity.py
	$(call POWER_SIM,$*,workload,workload)
	$(call POWER_ACTIVITY,$*,workload,--window whole:0:end --window \
		streaming:$$(python3 tests/power/stream_marks.py $(POWER_DIR)/activity/$*_workload.log))
	touch $@

$(POWER_DIR)/activity/%_impulse.done: $(POWER_DIR)/%.v $(POWER_KIT_CELLS) tests/power/activity_window.sv tests/power/vcd_activity.py
	$(call POWER_SIM,$*,impulse,impulse)
	$(call POWER_ACTIVITY,$*,impulse,--window impulse:0:end)
	touch $@

$(POWER_DIR)/activity/%_saturation.done: $(POWER_DIR)/%.v $(POWER_KIT_CELLS) tests/power/activity_window.sv tests/power/vcd_activity.py
	$(call POWER_SIM,$*,saturation,$(POWER_TEST_saturation_$*))
	$(call POWER_ACTIVITY,$*,saturation,--window saturation:0:end)
	touch $@

# Register load shares: the RTL of each bench with the counters bound in
POWER_COUNTERS = tests/power/load_counter.sv tests/power/tile_binds$(if $(filter l6lp,$(VARIANT)),_l6lp).sv

$(POWER_DIR)/loads_lane_tile.txt: $(POWER_COUNTERS) tests/power/load_shares.py $(POWER_TILE_RTL_FULL) $(POWER_TILE_BENCH) FORCE
	@mkdir -p $(@D)
	@echo "power: counted RTL run of the tile bench"
	@$(SIM) $(call SIM_TOP,aerial_engine_tb) $(POWER_TILE_RTL_FULL) $(POWER_BENCH_MODELS) $(POWER_TILE_BENCH) $(POWER_COUNTERS) \
		+test=workload +cases=$(POWER_TILE_CASES) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	python3 tests/power/load_shares.py $(@:.txt=.log) "tile bench, workload" $@

$(POWER_DIR)/loads_aerial_engine.txt: $(POWER_COUNTERS) tests/power/top_binds.sv tests/power/load_shares.py $(RTL_aerial_engine) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@echo "power: counted RTL run of the top bench"
	@$(SIM) $(call SIM_TOP,aerial_engine_tb) $(RTL_aerial_engine) $(BENCH_FILES) $(POWER_COUNTERS) tests/power/top_binds.sv \
		+test=workload +cases=$(CASES) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	python3 tests/power/load_shares.py $(@:.txt=.log) "top bench, workload" $@

power-loads: $(POWER_LEVELS:%=$(POWER_DIR)/loads_%.txt)

# Timing-tool power of each window, on the sign-off run's typical parasitics
POWER_LIBS_lane_tile =
POWER_LIBS_aerial_engine = $(SRAMS:%=$(PLATFORM)/lib/NLDM/%.lib) $(POWER_TILE)/lane_tile_tt.lib
POWER_SDC_lane_tile = $(POWER_DIR)/lane_tile.sdc
POWER_SDC_aerial_engine = $(POWER_DIR)/aerial_engine.sdc

# Constraints without the drivers, which name the slow corner's cells
$(POWER_DIR)/%.sdc: $(CONSTRAINTS)/%/func.sdc
	@mkdir -p $(@D)
	echo "# Generated by make from $<, without set_driving_cell" > $@
	grep -v 'set_driving_cell' $< >> $@
POWER_RUN_whole = workload
POWER_RUN_streaming = workload
POWER_RUN_impulse = impulse
POWER_RUN_saturation = saturation
POWER_WINDOWS = whole streaming impulse saturation

# Window power: $(call POWER_WINDOW,LEVEL,WINDOW)
define POWER_WINDOW
$(POWER_DIR)/$(1)_$(2).log: $(POWER_DIR)/activity/$(1)_$(POWER_RUN_$(2)).done tests/power/window_power.tcl $(POWER_SDC_$(1))
	@for file in $(POWER_LIBS_$(1)) $(POWER_SIGNOFF_$(1))/parasitics/TT.spef; do \
		test -f $$$$file || { echo "power: no $$$$file"; exit 1; }; done
	@echo "power: $(2) window of $(1)"
	@EXTRA_LIBS="$(POWER_LIBS_$(1))" NETLIST=$(POWER_DIR)/$(1).v TOP=$(1) SDC=$(POWER_SDC_$(1)) \
		SPEF=$(POWER_SIGNOFF_$(1))/parasitics/TT.spef ACTIVITY=$(POWER_DIR)/activity/$(1)_$(2).tcl \
		sta -no_init -no_splash -exit tests/power/window_power.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@grep -h '^window-power\|^Total' $$@.new
	@mv $$@.new $$@
endef
$(foreach level,lane_tile aerial_engine,$(foreach window,$(POWER_WINDOWS),$(eval $(call POWER_WINDOW,$(level),$(window)))))

$(POWER_DIR)/windows.txt: $(foreach level,$(POWER_LEVELS),$(POWER_WINDOWS:%=$(POWER_DIR)/$(level)_%.log)) tests/power/power_windows.py
	python3 tests/power/power_windows.py --folder $(POWER_DIR) --levels $(POWER_LEVELS) --tile-signoff $(POWER_SIGNOFF_TILE) \
		$(if $(POWER_TOP),--limits $(POWER_LIMITS)) \
		$(if $(POWER_TOP),--top-signoff $(POWER_SIGNOFF_TOP)) --output $@

power-windows: $(POWER_DIR)/windows.txt

# Each check must fail on a broken input
power-checks: $(POWER_DIR)/loads_lane_tile.txt $(POWER_DIR)/activity/lane_tile_workload.done $(POWER_WINDOWS:%=$(POWER_DIR)/lane_tile_%.log)
	LEFS="$(POWER_LEFS)" tests/power/broken_inputs.sh $(POWER_DIR) $(POWER_SIGNOFF_TILE) $(POWER_TILE)
