# Abstract of the routed tile

# Load the finished tile at the corner of this session
set corner $env(CORNER)
source flow/common.tcl
load_stage final

# Read the constraints without the input drivers, which would count into every arc,
# on the built tree, so that the view carries the tile's insertion delay
set ::clock_tree_built 1
set findings [lmap line [load_constraints $build/views.sdc] {string cat "constraints: $line"}]
report_findings abstract_[string tolower $corner] $findings
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Write the timing view of this corner alone
set view lane_tile_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $build/$view.lib

# Write the physical view, every used layer blocked
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
