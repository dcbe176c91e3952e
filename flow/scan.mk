# Scan checks

SCAN_JOBS ?= 4
SCAN_SHIFT = python3 scripts/scan_shift.py --verilate "$(SIM_VERILATE)"
SCAN_MODELS = tb/ICGx1_ASAP7_75t_R.sv $(SRAMS:%=tb/%.sv)
SCAN_LIBS = $(addprefix --lib ,$(SS_LIBS)) $(addprefix --model ,$(SCAN_MODELS))

.PHONY: $(LAYOUT_DESIGNS:%=scan-check-%)

# Write the netlist of each level right after stitching, once placed and once finished
$(LAYOUT_DESIGNS:%=build/%/scan/5_global_place.v): export SCAN_STAGE = 5_global_place
$(LAYOUT_DESIGNS:%=build/%/scan/6_detail_place.v): export SCAN_STAGE = 6_detail_place
$(LAYOUT_DESIGNS:%=build/%/scan/final.v): export SCAN_STAGE = final
$(LAYOUT_DESIGNS:%=build/%/scan/5_global_place.v): build/%/scan/5_global_place.v: build/%/5_global_place.odb \
		$(call CONTENT,flow/common.tcl flow/scan_netlist.tcl)
	$(call PNR_RUN,$*,scan_netlist)
$(LAYOUT_DESIGNS:%=build/%/scan/6_detail_place.v): build/%/scan/6_detail_place.v: build/%/6_detail_place.odb \
		$(call CONTENT,flow/common.tcl flow/scan_netlist.tcl)
	$(call PNR_RUN,$*,scan_netlist)
$(LAYOUT_DESIGNS:%=build/%/scan/final.v): build/%/scan/final.v: build/%/final.odb \
		$(call CONTENT,flow/common.tcl flow/scan_netlist.tcl)
	$(call PNR_RUN,$*,scan_netlist)

# Trace the chains as stitched: the shift is checked against these
build/lane_tile/scan/chains.json: build/lane_tile/scan/5_global_place.v $(call CONTENT,scripts/scan_shift.py)
	$(SCAN_SHIFT) trace --netlist $< --chains $@

build/aerial_engine/scan/chains.json: build/aerial_engine/scan/5_global_place.v build/lane_tile/scan/6_detail_place.v \
		build/lane_tile/scan/chains.json $(call CONTENT,scripts/scan_shift.py)
	$(SCAN_SHIFT) trace --netlist $< --chains $@ \
		--tile-netlist build/lane_tile/scan/6_detail_place.v --tile-chains build/lane_tile/scan/chains.json

# Shift a pattern through every chain of the finished netlist, the top with a scan model of each tile.
# Hold buffers and resizing after placement must leave the chains as stitched.
scan-check-lane_tile: build/lane_tile/scan/final.v build/lane_tile/scan/chains.json
	$(SCAN_SHIFT) shift --netlist $< --chains build/lane_tile/scan/chains.json \
		--work build/lane_tile/scan/shift --jobs $(SCAN_JOBS) $(SCAN_LIBS)

scan-check-aerial_engine: build/aerial_engine/scan/final.v build/aerial_engine/scan/chains.json \
		build/lane_tile/scan/final.v build/lane_tile/scan/chains.json
	$(SCAN_SHIFT) shift --netlist $< --chains build/aerial_engine/scan/chains.json \
		--tile-netlist build/lane_tile/scan/final.v --tile-chains build/lane_tile/scan/chains.json \
		--work build/aerial_engine/scan/shift --jobs $(SCAN_JOBS) $(SCAN_LIBS)
