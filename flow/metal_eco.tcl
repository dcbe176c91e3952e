# Metal-only ECO on a routed level

# Load the routed start
source flow/common.tcl
read_db $env(METAL_ECO_START)
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)
set block [ord::get_db_block]
set log [open $build/reports/metal_eco.log w]
proc note {text} {
    puts $::log $text
    puts "metal_eco: $text"
}
note "start $env(METAL_ECO_START), edits $env(METAL_ECO_EDITS)"
set started [clock milliseconds]

# Note every start cell's master, place, orientation and status, and every net's wires
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
set start_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_wires [$net getName] [wire_state $net]
    }
}
note "[dict size $start_cells] cells, [dict size $start_wires] signal nets"

# Edit procedures and the corners' scenes
source flow/metal_edit.tcl

# Paths that the edits name for a report of their own: name, start pin, end pin and the bound they meet
set reported_paths {}

# Make the edits in an incremental routing session
global_route -start_incremental
source $env(METAL_ECO_EDITS)
if {![dict size $touched]} {
    error "metal_eco: the edits touched no net"
}

# Reroute the touched nets in the level's layers
proc reroute {nets} {
    foreach name $nets {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
reroute [dict keys $touched]
global_route -end_incremental

# Reroute a net in the layer range that it was given, in a session of its own. The net already has a route
# from the edits' session, so one of its loads is connected again to make the new session route it afresh.
proc reroute_in_range {name} {
    global min_layer max_layer design
    set range [join [dict get $::layer_ranges $name] -]
    set net [$::block findNet $name]
    set load [lindex [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
    if {$load eq ""} {
        error "metal_eco: $name has no load to reconnect"
    }
    set_routing_layers -signal $range -clock $range
    global_route -start_incremental
    reroute [list $name]
    set inst [$load getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $net
    $inst setDoNotTouch $held
    global_route -end_incremental
    set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)
}
foreach name [dict keys $layer_ranges] {
    reroute_in_range $name
}

# Route in detail. The router would cure an antenna with a new cell, so every net is held from that
# cure while it routes; an antenna is mended below by a layer change instead.
proc route_detail {pass} {
    global block build min_layer max_layer design
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set start [clock milliseconds]
    detailed_route -output_drc $build/reports/metal_eco_drc_$pass.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer($design) -verbose 1
    foreach net $held {
        $net setDoNotTouch 0
    }
    note [format "detailed route %s: %d violations in %.1f s" $pass [drt::detailed_route_num_drvs] \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
    return [drt::detailed_route_num_drvs]
}
set violations [route_detail 1]

# Mend an antenna on a touched net by a layer change: route the net again from one layer higher, up to M4
proc failing_antennas {} {
    set failing {}
    foreach name [dict keys $::touched] {
        if {[check_antennas -net $name]} {
            lappend failing $name
        }
    }
    return $failing
}
set pass 1
set failing [failing_antennas]
while {[llength $failing] && $pass < 3} {
    incr pass
    foreach name $failing {
        set bottom [expr {[dict exists $layer_ranges $name] ? [lindex [dict get $layer_ranges $name] 0] : $min_layer}]
        set level [expr {[string range $bottom 1 end] + 1}]
        if {$level <= 4} {
            note "antenna on $name: routing it again from M$level up"
            route_layers [$block findNet $name] M$level $max_layer($design)
            reroute_in_range $name
        }
    }
    set violations [route_detail $pass]
    set failing [failing_antennas]
}
set antennas [check_antennas -report_file $build/reports/metal_eco_antenna.rpt]
note "antennas: $antennas violations, [llength $failing] of them on the touched nets"

# Compare every cell with the start, and count the nets whose wires changed
set added 0
set moved 0
set resized 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        note "added $name [[$inst getMaster] getName]"
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient status
    lassign [cell_state $inst] new_master new_x new_y new_orient new_status
    if {$new_master ne $master} {
        note "resized $name from $master to $new_master"
        incr resized
    }
    if {[list $new_x $new_y $new_orient $new_status] ne [list $x $y $orient $status]} {
        note "moved $name from $x $y $orient $status to $new_x $new_y $new_orient $new_status"
        incr moved
    }
}
set cells [llength [$block getInsts]]
set removed [expr {[dict size $start_cells] + $added - $cells}]
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $start_wires [$net getName]] ||
        [dict get $start_wires [$net getName]] ne [wire_state $net])} {
        incr changed
    }
}
set spares [lsort [lmap name [dict keys $used] {if {[string match *u_spare* $name]} {set name} else continue}]]
note "cells: $cells, against [dict size $start_cells] at the start; $added added, $removed removed, $moved moved, $resized resized"
note "nets: [dict size $touched] rerouted by the edits, $changed with changed wires in all"
note "spare cells used: [llength $spares] ([join $spares {, }])"
note "cells rewired: [join [lsort [dict keys $used]] {, }]"
set stream [open $build/reports/metal_eco_nets.txt w]
puts $stream "# Generated by flow/metal_eco.tcl: the nets that the edits rerouted"
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open $build/reports/metal_eco_spares.txt w]
puts $stream "# Generated by flow/metal_eco.tcl: the spare cells that the edits used"
puts $stream [join [lmap name $spares {string map {\\ {}} $name}] \n]
close $stream

# Read the fast corner too, and time each corner as a scene of its own
define_corner_scenes
set ::clock_tree_built 1
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Report timing, and the paths through the rewired cells
foreach scene {SS FF} {
    note [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set limits [limit_violations]
note [format "%d slew, %d capacitance and %d fanout violations" {*}[dict values $limits]]
set report $build/reports/metal_eco_timing.rpt
set stream [open $report w]
puts $stream "# Generated by flow/metal_eco.tcl: the worst paths, and those through the rewired cells"
close $stream
foreach scene {SS FF} {
    foreach kind {max min} {
        report_checks -path_delay $kind -scene $scene -fields {slew capacitance fanout} -digits 1 >> $report
    }
}
set through [get_cells [dict keys $used]]
foreach scene {SS FF} {
    foreach kind {max min} {
        report_checks -path_delay $kind -scene $scene -through $through -group_path_count 10 \
            -fields {slew capacitance fanout} -digits 1 >> $report
        set path [find_timing_paths -path_delay $kind -scene $scene -through $through]
        if {[llength $path]} {
            note [format "%s %s through the rewired cells: %.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
                [get_property [lindex $path 0] slack]]
        }
    }
}

# Report the named paths at the slow corner
foreach {name path} $reported_paths {
    lassign $path from to bound
    set found [find_timing_paths -path_delay max -scene SS -from [get_pins $from] -to [get_pins $to]]
    if {![llength $found]} {
        lappend findings "timing: no path $name from $from to $to"
        continue
    }
    set path [lindex $found 0]
    note [format "path %s: slack %.1f ps against a %s, arrival %.1f ps at SS" $name \
        [get_property $path slack] $bound [get_property $path arrival]]
    report_checks -path_delay max -scene SS -from [get_pins $from] -to [get_pins $to] \
        -fields {slew capacitance fanout} -digits 1 >> $report
}

# Check routing with the fill, then the cells, and save
tee -variable messages [list drt::check_drc -output_file $build/reports/metal_eco_check_drc.rpt]
if {![regexp {check_drc: (\d+) violations} $messages -> markers]} {
    set markers unknown
}
note "routing: $markers violations with the fill"
note [format "run time %.1f min" [expr {([clock milliseconds] - $started) / 60000.0}]]
close $log
if {$markers ne "0" || $violations} {
    lappend findings "routing: $violations violations after routing, $markers with the fill, see $build/reports/metal_eco_check_drc.rpt"
}
if {$antennas} {
    lappend findings "antenna: $antennas violations, see $build/reports/metal_eco_antenna.rpt"
}
if {$added || $removed || $moved || $resized || $cells != [dict size $start_cells]} {
    lappend findings "cells: $added added, $removed removed, $moved moved, $resized resized"
}
dict for {limit count} $limits {
    if {$count} {
        lappend findings "electrical: $count pins over their $limit limit"
    }
}
foreach scene {SS FF} {
    foreach kind {max min} {
        if {[worst_slack -$kind -scene $scene] < 0} {
            lappend findings [format "timing: %s %s slack %.1f ps" $scene $kind [worst_slack -$kind -scene $scene]]
        }
    }
}
lappend findings {*}[check_supplies metal_eco 1]
report_findings metal_eco $findings
save_stage final
