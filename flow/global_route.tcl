# Global route

# Load the clock tree stage
source flow/common.tcl
load_stage 7_clock_tree

# Check the constraints, less the input ports that drive nothing, which the timer lists
# as unconstrained endpoints once the port delays refer to a register pin
proc check_tree_constraints {stage} {
    global build
    set findings [check_constraints $stage]
    set floating {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend floating [$port getName]
        }
    }
    set stream [open $build/reports/${stage}_check_setup.rpt]
    set listed {}
    set inside 0
    foreach line [split [read $stream] \n] {
        if {[string match "*unconstrained endpoints*" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend listed $name
        } else {
            set inside 0
        }
    }
    close $stream
    set driven [lmap name $listed {
        if {$name in $floating} continue
        set name
    }]
    if {[llength $listed] && ![llength $driven]} {
        puts "$stage: [llength $listed] unconstrained endpoints are input ports that drive nothing"
        set findings [lsearch -all -inline -not -glob $findings "*unconstrained endpoints*"]
    }
    return $findings
}

# Read the fast corner too, and time each corner as a scene of its own
set scene_libraries {}
foreach scene {SS FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            dict lappend scene_libraries $scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${scene}_nldm_$release.lib*]
        }
    }
    if {$design eq "aerial_engine"} {
        foreach sram $srams {
            dict lappend scene_libraries $scene $platform/lib/NLDM/$sram.lib
        }
        dict lappend scene_libraries $scene $tile_build/lane_tile_[string tolower $scene].lib
    }
}
foreach library [dict get $scene_libraries FF] {
    if {![string match *fakeram* $library]} {
        read_liberty $library
    }
}
foreach scene {SS FF} {
    define_scene $scene -liberty [dict get $scene_libraries $scene]
}

# Read the constraints on the built tree
set ::clock_tree_built 1
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}

# Keep a quarter of the tracks for the detailed router's vias and pin access
set_global_routing_layer_adjustment $min_layer-$max_layer($design) 0.25

# Give M2 its full capacity at the top, where it is a few percent used: the gcells along the tiles' pin
# edges are cut short by the tile blockages, so that a reserve there overflows at the tiles' clock pins
if {$design eq "aerial_engine"} {
    set_global_routing_layer_adjustment M2 0.0
}
tee -variable messages [list global_route -congestion_report_file $build/reports/global_route_congestion.rpt \
    -allow_congestion -verbose]
estimate_parasitics -global_routing

# Find the overflow in the final congestion report
set overflow {}
foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical overflow
}
if {$overflow eq ""} {
    lappend findings "routing: no congestion report from the global router"
} elseif {$overflow > 0} {
    lappend findings "routing: $overflow gcell edges overflow, see $build/reports/global_route_congestion.rpt"
}

# Repair setup and hold on the routes at both corners, and route the changes
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $build/reports/global_route_placement.rpt
global_connect
estimate_parasitics -global_routing

# Report timing and area
report_stage_timing global_route
report_design_area > $build/reports/global_route_area.rpt
foreach scene {SS FF} {
    puts [format "global_route: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Find hold misses and broken limits
foreach scene {SS FF} {
    set hold [worst_slack -min -scene $scene]
    if {$hold < 0} {
        lappend findings [format "timing: hold misses by %.1f ps at %s" [expr {-$hold}] $scene]
    }
}
foreach {limit count} [limit_violations] {
    if {$count} {
        lappend findings "electrical: $count pins over their $limit limit"
    }
}
lappend findings {*}[check_tree_constraints global_route]
report_findings global_route $findings
save_stage 8_global_route
