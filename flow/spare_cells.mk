# Release 1.4: the speed grade with spare cells and the revision register in its base layers

REVISION_PATCHES =
REVISION_FILES =

ifneq ($(filter $(VARIANT),1g25sp 1g25m1),)

# Release 1.3's sources with the revision patches on top, the RTL's after the full-scale patch, and in release 1.5
# metal revision 1's patches after them
REVISION_PATCHES = eco/revision/revision_rtl.patch eco/revision/revision_tb.patch \
	$(if $(filter 1g25m1,$(VARIANT)),eco/output_held/output_held_rtl.patch eco/output_held/output_held_tb.patch)
RTL_lane_tile += $(RTL_DIR)/spare_cells.sv
RTL_aerial_engine += $(RTL_DIR)/spare_cells.sv $(RTL_DIR)/revision_tie.sv

# The bench runs the core clock at the speed grade's period
SIM_PLUSARGS = +period_ns=0.800

# The own simulations take the kit's models of the cells that the RTL instantiates
KIT_MODELS = $(B)/four_state/cells.v
BENCH_FILES += $(KIT_MODELS)
full-scale-mutants lane-gates revision-mutants output-held-mutants: $(KIT_MODELS)
four-state: private RTL_aerial_engine += $(KIT_MODELS)

endif

ifeq ($(VARIANT),1g25sp)

# The floorplans place the spare groups, the revision ties and the full-scale flag
$(B)/lane_tile/2_floorplan.odb $(B)/aerial_engine/2_floorplan.odb: export SPARE_CELLS = 1
$(B)/lane_tile/2_floorplan.odb $(B)/aerial_engine/2_floorplan.odb: $(call CONTENT,flow/spare_cells.tcl)

# Sign-off holds both levels' pin order against release 1.3's routed tile and top, built in makes of their own
FROZEN_STARTS = build/1g25/lane_tile/final.def build/1g25/aerial_engine/final.def
build/1g25/%: FORCE
	@unset PIN_ORDER PIN_ORDER_DEF SPARE_CELLS && $(MAKE) --no-print-directory VARIANT=1g25 $@

# The top's pins keep release 1.3's edges, layers and order, read from its database
$(B)/aerial_engine/pin_order.txt: export PIN_ORDER_ODB = build/1g25/aerial_engine/final.odb
$(B)/aerial_engine/pin_order.txt: export PIN_ORDER = $(B)/aerial_engine/pin_order.txt
$(B)/aerial_engine/pin_order.txt: build/1g25/aerial_engine/final.def $(call CONTENT,flow/pin_order.tcl)
	$(call PNR_RUN,aerial_engine,pin_order)

$(B)/aerial_engine/2_floorplan.odb: export PIN_ORDER = $(B)/aerial_engine/pin_order.txt
$(B)/aerial_engine/2_floorplan.odb: $(B)/aerial_engine/pin_order.txt

# The bench expects the ID and REVISION that the model gives, for the release and for the metal-only trial
REGISTERS = tests/registers_1g25sp.hex
REGISTERS_METAL = tests/registers_1g25sp_metal.hex
SIM_PLUSARGS += +registers=$(REGISTERS)

.PHONY: registers
registers:
	python3 model/gen_registers.py --lanes $(LANES) --out $(REGISTERS)
	python3 model/gen_registers.py --lanes $(LANES) --metal 3 --out $(REGISTERS_METAL)

endif

# Release 1.5's bench expects metal revision 1
ifeq ($(VARIANT),1g25m1)
REGISTERS = tests/registers_1g25m1.hex
SIM_PLUSARGS += +registers=$(REGISTERS)

.PHONY: registers
registers:
	python3 model/gen_registers.py --lanes $(LANES) --metal 1 --out $(REGISTERS)
endif

ifeq ($(VARIANT),1g25sp)

# Draw each routed level's spare groups with the distance limit around each, over its cells and macros
SPARE_PICTURES = $(PICTURES)/lane_tile_spares.png $(PICTURES)/aerial_engine_spares.png
SPARE_REACH_lane_tile = 30
SPARE_REACH_aerial_engine = 50
SPARE_PICTURE_WIDTH_lane_tile = 700
SPARE_PICTURE_WIDTH_aerial_engine = 1400
SPARE_PICTURE_LEFS = $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SRAMS:%=$(PLATFORM)/lef/%.lef) $(T)/lane_tile/lane_tile.lef

$(SPARE_PICTURES): $(PICTURES)/%_spares.png: $(B)/%/final.def $(T)/lane_tile/lane_tile.lef \
		$(call CONTENT,scripts/spare_picture.py)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_picture.py --def $< $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) --reach $(SPARE_REACH_$*) \
		--width $(SPARE_PICTURE_WIDTH_$*) --out $@

pictures: $(SPARE_PICTURES)

endif
