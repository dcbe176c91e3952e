# Netlists and parasitics for hand-off

# Load the level's finished layout from its own folder, which this session only reads
set output $env(BUILD_DIR)
set level $env(LEVEL)
set env(DESIGN) $level
set env(BUILD_DIR) [file join [file dirname $output] $level]
source flow/common.tcl
load_stage final

# Write the netlists without taps, fill and decaps, which have no function
set unused {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $unused $output/$level.v
puts "handoff_views: $output/$level.v"
if {$level eq "aerial_engine"} {
    write_verilog -include_pwr_gnd -remove_cells $unused $output/${level}_power.v
    puts "handoff_views: $output/${level}_power.v"
}

# Give M8 and M9 the resistance that the platform leaves out, as the flat timing does
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The rules hold one process corner, so the slow and fast files are the same extraction
foreach view {ss ff} {
    write_spef $output/${level}_$view.spef
    puts "handoff_views: $output/${level}_$view.spef"
}
