# Synthesis script

set start [clock milliseconds]
set design $env(DESIGN)
set out $env(BUILD_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner
foreach view $env(SS_LIBS) {
    read_liberty $view
}

# Read macro views last, since the first library sets the units
foreach view $env(MACRO_LIBS) {
    read_liberty $view
}

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Keep to flops with a scan twin of one size, and leave scan to the layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* SDF* DHL* DLL*}

# Keep every register by its name and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the tiles as black boxes at the top
set options [list -top $design]
foreach parameter $env(PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesize
synthesize -stages $out/stages
write_netlist $out/1_synth.v

# Report
report_results > $out/reports/synth_results.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_cell_usage > $out/reports/synth_cells.txt

# Count cells by kind and flavour, leaving out tiles and SRAMs
set counts [dict create cells 0 flops 0 clock_gates 0 R 0 L 0 SL 0 area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match lane_tile* $master] || [string match fakeram* $master]} {
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        dict incr counts flops
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr counts $flavour
}
dict set counts seconds [expr {([clock milliseconds] - $start) / 1000}]
set stream [open $out/reports/synth_counts.txt w]
dict for {key value} $counts {
    puts $stream "$key $value"
}
close $stream
