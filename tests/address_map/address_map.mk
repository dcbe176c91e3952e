# Address-map mutants of release 1.7's wide memories

.PHONY: address-map-mutants

ifneq ($(VARIANT),l6wm)
address-map-mutants:
	$(error $@ breaks release 1.7's memory address maps: call it with VARIANT=l6wm)
else

ADDRESS_MAP_MUTANTS = macro_select fields_swapped tap_field_reversed tap_field_narrow kernel_write_address \
	kernel_write_macro kernel_halves_swapped mask_half_column mask_write_half mask_halves_swapped kept_bytes
ADDRESS_MAP_PATCHES = $(ADDRESS_MAP_MUTANTS:%=tests/address_map/mutant_%.patch)
ADDRESS_MAP_JOBS = 4

# Each mutant runs the bench's runs in turn until one fails, at most four simulations at a time
address-map-mutants: $(ECO_SOURCES) $(ADDRESS_MAP_PATCHES) tests/address_map/run_mutants.py
	@python3 tests/address_map/run_mutants.py --sim "$(SIM) $(call SIM_TOP,aerial_engine_tb)" \
		--runs designs/aerial_engine_l6wm.json --rtl $(RTL_DIR) --folder $(B)/address_map --jobs $(ADDRESS_MAP_JOBS) \
		--mutants $(ADDRESS_MAP_PATCHES) --bench $(BENCH_FILES) -- $(RTL_aerial_engine)

endif
