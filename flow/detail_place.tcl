# Detailed placement

# Load the stage before, and the constraints
source flow/common.tcl
load_stage 5_global_place
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)

# Legalize, then shorten wires
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose -report_file_name $build/reports/detail_place_placement.rpt
global_connect

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_stage_timing detail_place
report_design_area > $build/reports/detail_place_area.rpt

# Check constraints, macros and supplies, and report findings
lappend findings {*}[check_constraints detail_place]
lappend findings {*}[check_macros]
lappend findings {*}[check_supplies detail_place 1]
report_findings detail_place $findings
save_stage 6_detail_place
