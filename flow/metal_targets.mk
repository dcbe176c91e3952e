# Release 1.5's own targets: the metal change against release 1.4's routed top

ifeq ($(VARIANT),1g25m1)

.PHONY: eco-targets targets-broken-eco

# The change's top and reports, and release 1.4's top that it started from
METAL_TOP = $(B)/aerial_engine
METAL_START_GDS = $(METAL_BASE)/aerial_engine/final.gds
METAL_ECO_NETS = $(METAL_TOP)/reports/metal_eco_nets.txt
METAL_ECO_SPARES = $(METAL_TOP)/reports/metal_eco_spares.txt
METAL_ECO_LOG = $(METAL_TOP)/reports/metal_eco.log
METAL_REVISION = 0x01
METAL_FROZEN_CONFIG = $(call SIGNOFF_CONFIG,aerial_engine)
METAL_TARGETS_DIR = $(B)/targets
METAL_FROZEN = $(METAL_TARGETS_DIR)/frozen/report.json

# targets.py leaves the spares that the change used out of the tied inputs, and expects metal revision 1 from the ties
SPARE_TARGETS_OPTIONS = --used-spares $(METAL_ECO_SPARES) --revision $(METAL_REVISION)

# Run sign-off's frozen check alone for its cell and net figures. Its verdict is judged by eco_targets.py, so that a
# failed run still lets every target report.
$(METAL_FROZEN): $(METAL_TOP)/final.def $(METAL_FROZEN_CONFIG)
	@mkdir -p $(METAL_TARGETS_DIR)
	@echo "eco targets: sign-off's frozen check into $(@D), log in $(@D).log"
	@signoff run $(METAL_FROZEN_CONFIG) --only frozen --out $(@D) > $(@D).log 2>&1 || \
		echo "eco targets: sign-off's frozen run exited with status $$?"
	@grep -h '^SIGNOFF' $(@D).log | sed 's/^/eco targets: /'

# The change's targets and its mask layers, in a subshell that runs both and fails if either does. The targets
# recipe runs them after targets.py.
ECO_TARGETS_INPUTS = --frozen $(METAL_FROZEN) --nets $(METAL_ECO_NETS) --def $(METAL_TOP)/final.def \
	--spares $(METAL_ECO_SPARES) --log $(METAL_ECO_LOG)
MASK_LAYERS_INPUTS = --layer-properties $(PLATFORM)/KLayout/asap7.lyp --technology $(PLATFORM)/KLayout/asap7.lyt
METAL_TARGETS = (status=0; python3 scripts/eco_targets.py $(ECO_TARGETS_INPUTS) || status=1; \
	$(PYTHON_EXE) scripts/mask_layers.py --base $(METAL_START_GDS) --changed $(METAL_TOP)/final.gds $(MASK_LAYERS_INPUTS) \
	|| status=1; exit $$status)

targets eco-targets: $(METAL_FROZEN) $(METAL_TOP)/final.gds $(METAL_START_GDS)

eco-targets:
	$(METAL_TARGETS)

# The change's targets on broken copies of their inputs, each of which must fail
targets-broken-eco: $(METAL_FROZEN) $(METAL_TOP)/final.gds $(METAL_START_GDS) $(T)/lane_tile/final.def $(T)/lane_tile/lane_tile.lef
	$(PYTHON_EXE) tests/output_held/targets_broken.py $(ECO_TARGETS_INPUTS) --base-gds $(METAL_START_GDS) \
		--gds $(METAL_TOP)/final.gds $(MASK_LAYERS_INPUTS) --tile-def $(T)/lane_tile/final.def \
		--tile-lef $(T)/lane_tile/lane_tile.lef --revision $(METAL_REVISION) --work $(METAL_TARGETS_DIR)/broken

endif
