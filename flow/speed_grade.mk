# Release 1.3: the 1.25 GHz speed grade of release 1.2, re-implemented from release 1.2's sources at 800 ps

SIM_PLUSARGS ?=
FROZEN_STARTS ?=

ifeq ($(VARIANT),1g25)

# The bench runs the core clock at the speed grade's period, and the APB clock as ever
SIM_PLUSARGS = +period_ns=0.800

# Sign-off holds the tile's pin order against release 1.1's routed tile and the top's against release 1.2's routed
# top, so both are built in makes of their own before sign-off reads them
FROZEN_STARTS = build/l6/lane_tile/final.def build/l6eco/aerial_engine/final.def

# The top's pins keep release 1.2's edges, layers and order
$(B)/aerial_engine/2_floorplan.odb: export PIN_ORDER_DEF = build/l6eco/aerial_engine/final.def
$(B)/aerial_engine/2_floorplan.odb: build/l6eco/aerial_engine/final.def

# The releases' own makes must not see the speed grade's pin order, which the top's floorplan passes on to them
build/l6/lane_tile/final.def: FORCE
	@unset PIN_ORDER_DEF && $(MAKE) --no-print-directory VARIANT=l6 $@
build/l6eco/aerial_engine/final.def: FORCE
	@unset PIN_ORDER_DEF && $(MAKE) --no-print-directory VARIANT=l6eco $@

endif

.PHONY: frozen-starts
frozen-starts: $(FROZEN_STARTS)
