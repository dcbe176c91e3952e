# Detailed route

# Load the global routes
source flow/common.tcl
load_stage 8_global_route
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)

# Route on the guides, and keep the violations left
detailed_route -output_drc $build/reports/detail_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer($design) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detail_route: $violations violations"

# Check the antenna rules
set antennas [check_antennas -report_file $build/reports/detail_route_antenna.rpt]
puts "detail_route: $antennas antenna violations"

# Report findings
set findings {}
if {$violations} {
    lappend findings "routing: $violations violations left, see $build/reports/detail_route_drc.rpt"
}
lappend findings {*}[check_supplies detail_route 1]
report_findings detail_route $findings
save_stage 9_detail_route
