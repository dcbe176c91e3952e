# Clock tree

# Load the placed stage
source flow/common.tcl
load_stage 6_detail_place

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

# Read the constraints with ideal clocks
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}

# Price clock wires as M5, where the tree is routed, not at the platform's mean of all layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
if {$design eq "aerial_engine"} {
    # Take the SRAM clock pins off the clock, so that the tree does not balance them as macros
    set sram_clocks {}
    foreach inst [$block getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm clk]
            dict set sram_clocks [$inst getName] [$pin getNet]
            $pin disconnect
        }
    }
}

# Build the trees from SLVT buffers, skew bounded so that port registers stay near the mean
set clock_buffers [lmap size {4f 6f 8 12f 16f} {string cat BUFx${size}_ASAP7_75t_SL}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 25

if {$design eq "aerial_engine"} {
    # Hang each SRAM clock pin on a copy of the nearest leaf buffer of its own clock's register tree,
    # placed at the pin, so that the SRAM is clocked with that leaf's registers and loads none of them
    set index 0
    dict for {name root} $sram_clocks {
        set leaves {}
        set nets [list $root]
        for {set next 0} {$next < [llength $nets]} {incr next} {
            set net [lindex $nets $next]
            set flops 0
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [string match BUF* $master]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                } elseif {[string match SDFH* $master]} {
                    incr flops
                }
            }
            set driver [$net getFirstOutput]
            if {$flops && $driver ne "NULL"} {
                lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
            }
        }
        set pin [[$block findInst $name] findITerm clk]
        lassign [$pin getAvgXY] -> x y
        set leaf [lindex [lsort -integer -index 0 [lmap leaf $leaves {
            lassign $leaf inst leaf_x leaf_y
            list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $inst
        }]] 0 1]
        set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s/clk on %s, a copy of %s" $name [$buffer getName] [$leaf getName]]
        incr index
    }
    detailed_placement
}

# Resize a clock's root buffer where a build must keep an earlier release's mean arrival
if {[info exists env(CLOCK_ROOT_MASTERS)]} {
    foreach {clock master} $env(CLOCK_ROOT_MASTERS) {
        set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {$iterm getInst}]
        if {[llength $loads] != 1} {
            error "clock: $clock drives [llength $loads] cells, not one root buffer"
        }
        set root [lindex $loads 0]
        puts "clock: root [$root getName] of $clock from [[$root getMaster] getName] to $master"
        [lindex $loads 0] swapMaster [[ord::get_db] findMaster $master]
    }
}

# Add a level below a clock's root, a buffer at a distance from it, where a build must keep an earlier release's
# mean arrival and its tree came out a level short
if {[info exists env(CLOCK_ROOT_LEVELS)]} {
    foreach {clock master dx dy} $env(CLOCK_ROOT_LEVELS) {
        set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
        lassign [$root getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {double($x) / $dbu + $dx}] [expr {double($y) / $dbu + $dy}]]
        set level [insert_buffer -buffer_cell $master -net [get_name [get_nets -of_objects [get_pins [$root getName]/Y]]] \
            -location $location -buffer_name ${clock}_level -net_name ${clock}_level]
        puts "clock: [get_name $level] ($master) below [$root getName] at $location um"
    }
}

# Route a clock's upper levels, the nets from its root down a number of levels, at triple width and double spacing,
# where a build must keep an earlier release's mean arrival and the wires of these long hops add to their delay.
# Every sink passes one net of each level, so all gain about alike, and the balance that the builder made stays.
if {[info exists env(CLOCK_TRUNK_LEVELS)]} {
    create_ndr -name clock_trunk -width *3 -spacing *2
    foreach {clock levels} $env(CLOCK_TRUNK_LEVELS) {
        set nets [list [[$block findBTerm $clock] getNet]]
        for {set level 0} {$level < $levels} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {![string match BUF* [[$inst getMaster] getName]]} {
                        error "clock: [$net getName] of $clock at level $level drives [$inst getName], not a buffer"
                    }
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            set nets $next
            foreach net $nets {
                assign_ndr -ndr clock_trunk -net [$net getName]
                puts "clock: level $level net [$net getName] of $clock at triple width and double spacing"
            }
        }
    }
}

# Time the built tree, the port budgets from the registers' mean arrival
set ::clock_tree_built 1
lappend findings {*}[lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup and hold at both corners
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose -report_file_name $build/reports/clock_tree_placement.rpt
global_connect
estimate_parasitics -placement

# Report timing and the trees
report_stage_timing clock_tree
report_clock_latency > $build/reports/clock_tree_latency.rpt
report_clock_skew >> $build/reports/clock_tree_latency.rpt
report_cts -out_file $build/reports/clock_tree_cts.rpt
report_design_area > $build/reports/clock_tree_area.rpt
foreach scene {SS FF} {
    puts [format "clock_tree: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Find gates left without a tree, hold misses and broken limits
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
        if {$sinks > 65} {
            lappend findings "clock: [$inst getName] drives $sinks pins without a tree"
        }
    }
}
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
lappend findings {*}[check_tree_constraints clock_tree]
lappend findings {*}[check_macros]
lappend findings {*}[check_supplies clock_tree 1]
report_findings clock_tree $findings
save_stage 7_clock_tree
