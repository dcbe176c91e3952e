# Scan checks

SCAN_JOBS ?= 4
SCAN_SHIFT = python3 scripts/scan_shift.py --verilate "$(SIM_VERILATE)"
SCAN_MODELS = tb/ICGx1_ASAP7_75t_R.sv $(SRAMS:%=tb/%.sv)
SCAN_LIBS = $(addprefix --lib ,$(SS_LIBS)) $(addprefix --model ,$(SCAN_MODELS))

.PHONY: $(LAYOUT_DESIGNS:%=scan-check-%)

# Write the netlist of each level right after stitching, once placed and once finished
$(LAYOUT_DESIGNS:%=$(B)/%/scan/5_global_place.v): export SCAN_STAGE = 5_global_place
$(LAYOUT_DESIGNS:%=$(B)/%/scan/6_detail_place.v): export SCAN_STAGE = 6_detail_place
$(LAYOUT_DESIGNS:%=$(B)/%/scan/final.v): export SCAN_STAGE = final
$(LAYOUT_DESIGNS:%=$(B)/%/scan/5_global_place.v): $(B)/%/scan/5_global_place.v: $(B)/%/5_global_place.odb \
		$(call CONTENT,flow/common.tcl flow/scan_netlist.tcl)
	$(call PNR_RUN,$*,scan_netlist)
$(LAYOUT_DESIGNS:%=$(B)/%/scan/6_detail_place.v): $(B)/%/scan/6_detail_place.v: $(B)/%/6_detail_place.odb \
		$(call CONTENT,flow/common.tcl flow/scan_netlist.tcl)
	$(call PNR_RUN,$*,scan_netlist)
$(LAYOUT_DESIGNS:%=$(B)/%/scan/final.v): $(B)/%/scan/final.v: $(B)/%/final.odb \
		$(call CONTENT,flow/common.tcl flow/scan_netlist.tcl)
	$(call PNR_RUN,$*,scan_netlist)

# Trace the chains as stitched: the shift is checked against these
$(B)/lane_tile/scan/chains.json: $(B)/lane_tile/scan/5_global_place.v $(call CONTENT,scripts/scan_shift.py)
	$(SCAN_SHIFT) trace --netlist $< --chains $@

# An ECO variant traces the top's chains in its finished netlist, where the ECO stitched its own flops
TOP_CHAINS_NETLIST ?= $(B)/aerial_engine/scan/5_global_place.v

$(B)/aerial_engine/scan/chains.json: $(TOP_CHAINS_NETLIST) $(T)/lane_tile/scan/6_detail_place.v \
		$(T)/lane_tile/scan/chains.json $(call CONTENT,scripts/scan_shift.py)
	$(SCAN_SHIFT) trace --netlist $< --chains $@ \
		--tile-netlist $(T)/lane_tile/scan/6_detail_place.v --tile-chains $(T)/lane_tile/scan/chains.json

# Shift a pattern through every chain of the finished netlist, the top with a scan model of each tile.
# Hold buffers and resizing after placement must leave the chains as stitched.
scan-check-lane_tile: $(T)/lane_tile/scan/final.v $(T)/lane_tile/scan/chains.json
	$(SCAN_SHIFT) shift --netlist $< --chains $(T)/lane_tile/scan/chains.json \
		--work $(B)/lane_tile/scan/shift --jobs $(SCAN_JOBS) $(SCAN_LIBS)

scan-check-aerial_engine: $(B)/aerial_engine/scan/final.v $(B)/aerial_engine/scan/chains.json \
		$(T)/lane_tile/scan/final.v $(T)/lane_tile/scan/chains.json
	$(SCAN_SHIFT) shift --netlist $< --chains $(B)/aerial_engine/scan/chains.json \
		--tile-netlist $(T)/lane_tile/scan/final.v --tile-chains $(T)/lane_tile/scan/chains.json \
		--work $(B)/aerial_engine/scan/shift --jobs $(SCAN_JOBS) $(SCAN_LIBS)
