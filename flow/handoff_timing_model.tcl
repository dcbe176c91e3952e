# Timing view of the routed top

# Load the top at the corner of this session, with the tile's view and the SRAMs of that corner, from its
# own folder, which this session only reads
set output $env(BUILD_DIR)
set corner $env(CORNER)
set env(DESIGN) aerial_engine
set env(BUILD_DIR) [file join [file dirname $output] aerial_engine]
source flow/common.tcl
load_stage final

# Read the extracted wires. The rules hold one process corner, so every corner takes the same file.
read_spef $output/${design}_ss.spef

# Read the constraints without the input drivers, which would count into every arc, on the built tree
set ::clock_tree_built 1
set unmatched [load_constraints $output/work/${design}_views.sdc]
if {[llength $unmatched]} {
    puts "handoff_timing_model: [llength $unmatched] constraints match nothing"
    exit 1
}
set_propagated_clock [all_clocks]
puts "handoff_timing_model: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] at $corner"

# Write the timing view of this corner alone
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $output/$view.lib
puts "handoff_timing_model: $output/$view.lib"
