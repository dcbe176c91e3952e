# Finish

# Load the routed stage
source flow/common.tcl
load_stage 9_detail_route
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)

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

# Check the antenna rules, which the router also cures
set findings {}
set antennas [check_antennas -report_file $build/reports/finish_antenna.rpt]
if {$antennas} {
    lappend findings "antenna: $antennas violations, see $build/reports/finish_antenna.rpt"
}

# Fill every gap in the rows with decaps where they fit, each in the flavour of its neighbours
set fillers {}
foreach flavour {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build/reports/finish_placement.rpt

# Check the routing again with the fill in place
tee -variable messages [list drt::check_drc -output_file $build/reports/finish_drc.rpt]
if {![regexp {check_drc: (\d+) violations} $messages -> markers]} {
    set markers unknown
}
puts "finish: $markers routing violations"
if {$markers ne "0"} {
    lappend findings "routing: $markers violations after fill, see $build/reports/finish_drc.rpt"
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

# Extract the routed wires, and time the tree at both corners
set ::clock_tree_built 1
lappend findings {*}[lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Report timing, limits and area
report_stage_timing finish
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/reports/finish_limits.rpt
report_design_area > $build/reports/finish_area.rpt
foreach scene {SS FF} {
    puts [format "finish: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set limits [limit_violations]
puts [format "finish: %d slew, %d capacitance and %d fanout violations" {*}[dict values $limits]]
dict for {limit count} $limits {
    if {$count} {
        lappend findings "electrical: $count pins over their $limit limit"
    }
}

# Check constraints, macros and supplies, and report findings
lappend findings {*}[check_tree_constraints finish]
lappend findings {*}[check_macros]
lappend findings {*}[check_supplies finish 1]
report_findings finish $findings
save_stage final
