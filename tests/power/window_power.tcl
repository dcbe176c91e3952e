# Power of a level over one activity window

set platform $env(FLOW_HOME)/platforms/asap7

# Read the typical corner
foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "window-power: expected one $group $flavour typical library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach library $env(EXTRA_LIBS) {
    read_liberty $library
}

# Read the layout and its parasitics
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)
read_spef $env(SPEF)

# Set each net's activity on its driver
source $env(ACTIVITY)
set annotated 0
set missing {}
foreach {net activity duty} $activity_nets {
    # Bus bits of ports keep their brackets, while flattened names take them escaped
    set name [string map {[ \\[ ] \\]} $net]
    set port [get_ports -quiet $net]
    if {![llength $port]} {
        set port [get_ports -quiet $name]
    }
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -activity $activity -duty $duty
        incr annotated
        continue
    }
    set found [get_nets -quiet $name]
    if {![llength $found]} {
        set found [get_nets -quiet $net]
    }
    set pins [get_pins -quiet -of_objects $found -filter "direction == output"]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $activity -duty $duty
        incr annotated
    } elseif {![llength $port]} {
        lappend missing $net
    }
}
puts "window-power: window $activity_window, $annotated nets annotated, [llength $missing] not found"
if {[llength $missing] > 0} {
    puts "window-power: nets not found, such as [lrange $missing 0 4]"
}
report_activity_annotation

# Report the total, and the macros that are counted from their own runs
report_power -digits 6
set macros [get_cells -quiet -filter "ref_name == lane_tile" *]
if {[llength $macros]} {
    report_power -digits 6 -instances $macros
}
puts "window-power: done"
