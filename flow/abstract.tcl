# Abstract of the placed tile

# Load the placed tile at the corner of this session
set corner $env(CORNER)
source flow/common.tcl
load_stage 6_detail_place

# Read the constraints without the input drivers, which would count into every arc
set findings [lmap line [load_constraints $build/views.sdc] {string cat "constraints: $line"}]
report_findings abstract_[string tolower $corner] $findings
estimate_parasitics -placement

# Write the timing view of this corner alone
set view lane_tile_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $build/$view.lib

# Write the physical view, every used layer blocked
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
