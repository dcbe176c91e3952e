# ECO on a routed top

# Load the routed start and the cells' views
source flow/common.tcl
read_db $env(ECO_START)
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)
set block [ord::get_db_block]
set log [open $build/reports/eco.log w]
proc note {text} {
    puts $::log $text
    puts "eco: $text"
}
note "start $env(ECO_START), netlist $env(ECO_NETLIST)"

# The ECO's nets and gates are named with this prefix, the full-scale flag's by default
set prefix [expr {[info exists env(ECO_PREFIX)] ? $env(ECO_PREFIX) : "eco_fs"}]

# Note where every start cell stands
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Read the ECO netlist: ports with their attributes, wires, and cells with their pins
set stream [open $env(ECO_NETLIST)]
set text [read $stream]
close $stream
set ports {}
set wires {}
set cells {}
set attribute {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match module* $line] || [string match endmodule* $line] ||
        $line eq ");" || [regexp {^[\w\\]+,?$} $line] || [regexp {^[\w\\\[\]$.]+,$} $line]} {
        continue
    }
    if {[regexp {^\(\* (eco_\w+) = "([^"]+)" \*\)$} $line -> key value]} {
        set attribute [list $key $value]
    } elseif {[regexp {^(input|output) (\w+);$} $line -> direction name]} {
        lappend ports [list $name $direction {*}$attribute]
        set attribute {}
    } elseif {[regexp {^wire (\w+);$} $line -> name]} {
        lappend wires $name
    } elseif {[regexp {^(\w+) (\\\S+ |\w+)\((.*)\);$} $line -> master name connections]} {
        set name [string trim $name]
        if {[string index $name 0] eq "\\"} {
            set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\((\w+)\)} $connections] {
            lappend pins $pin $net
        }
        if {[lindex $attribute 0] ne "eco_near"} {
            error "eco: cell $name has no eco_near"
        }
        lappend cells [list $name $master [lindex $attribute 1] $pins]
        set attribute {}
    } else {
        error "eco: unread line in the netlist: $line"
    }
}
note "netlist: [llength $ports] ports, [llength $wires] wires, [llength $cells] cells"

# Find an instance pin, or stop
proc find_pin {reference} {
    set block [ord::get_db_block]
    set split [string last / $reference]
    set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $reference"
    }
    return $iterm
}

# Place every cell next to its neighbour in the start layout
set targets {}
foreach cell $cells {
    lassign $cell name master near
    if {[string match port:* $near]} {
        set bterm [$block findBTerm [string range $near 5 end]]
        if {$bterm eq "NULL"} {
            error "eco: no port $near to place $name by"
        }
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        dict set targets $name [list [expr {max([$core xMin], min([$box xMin], [$core xMax]))}] \
            [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]]
        continue
    }
    set neighbour [$block findInst $near]
    if {$neighbour eq "NULL"} {
        error "eco: no instance $near to place $name by"
    }
    dict set targets $name [$neighbour getLocation]
}

# Take a net and its copies through buffers and inverters, with the copies' polarity
proc copies_of {net} {
    set found [list [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set kind [$master getName]
            if {![regexp {^(BUF|INV|HB)} $kind]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set copy [list [$output getNet] [expr {[string match INV* $kind] ? !$inverted : $inverted}]]
                    lappend found $copy
                    lappend queue $copy
                }
            }
        }
    }
    return $found
}

# Where a net's driver stands
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# Resolve the ports: a tap takes the copy of its net with the same polarity nearest to the cells that read it
set port_nets {}
set cut_pins {}
set drive_pins {}
foreach port $ports {
    lassign $port name direction key value
    if {$key eq "eco_tap"} {
        if {[string match port:* $value]} {
            set bterm [$block findBTerm [string range $value 5 end]]
            if {$bterm eq "NULL"} {
                error "eco: no port for $value"
            }
            set net [$bterm getNet]
        } else {
            set net [[find_pin $value] getNet]
        }
        if {$net eq "NULL"} {
            error "eco: $value has no net"
        }
        set readers {}
        foreach cell $cells {
            lassign $cell cell_name - - pins
            foreach {pin pin_net} $pins {
                if {$pin_net eq $name} {
                    lappend readers [dict get $targets $cell_name]
                }
            }
        }
        set best $net
        if {[llength $readers] && [$net getSigType] ni {CLOCK} && ![string match *CLK $value] && ![string match */SE $value]} {
            set x [expr {([join [lmap place $readers {lindex $place 0}] +]) / [llength $readers]}]
            set y [expr {([join [lmap place $readers {lindex $place 1}] +]) / [llength $readers]}]
            set distance inf
            foreach copy [copies_of $net] {
                lassign $copy candidate inverted
                set place [driver_place $candidate]
                if {$inverted || ![llength $place]} {
                    continue
                }
                set candidate_distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$candidate_distance < $distance} {
                    set distance $candidate_distance
                    set best $candidate
                }
            }
        }
        dict set port_nets $name $best
        if {$best ne $net} {
            note "tap $name: $value through [$best getName]"
        }
    } elseif {$key eq "eco_cut"} {
        set iterm [find_pin $value]
        dict set port_nets $name [$iterm getNet]
        lappend cut_pins $iterm
    } elseif {$key eq "eco_drive"} {
        lappend drive_pins [list $name [find_pin $value]]
    } else {
        error "eco: port $name has no eco_tap, eco_cut or eco_drive"
    }
}

# Take the fill out, and start incremental global routing before any change
remove_fillers
global_route -start_incremental

# Add the nets and the cells, and join them to the start nets
set touched {}
foreach name [concat $wires [lmap item $drive_pins {lindex $item 0}]] {
    if {[dict exists $port_nets $name]} {
        continue
    }
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists in the start layout"
    }
    dict set port_nets $name [odb::dbNet_create $block $name]
}
foreach iterm $cut_pins {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
foreach cell $cells {
    lassign $cell name master_name near pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists in the start layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![dict exists $port_nets $net_name]} {
            error "eco: cannot join $name/$pin to $net_name"
        }
        set net [dict get $port_nets $net_name]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    lassign [dict get $targets $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    note "added $name $master_name by $near"
}
foreach item $drive_pins {
    lassign $item name iterm
    set net [dict get $port_nets $name]
    $iterm connect $net
    dict set touched [$net getName] 1
    note "drove [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
}
global_connect

# Legalize the new cells in free sites, every start cell held where it stands
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] x y
    lassign [dict get $targets [lindex $cell 0]] target_x target_y
    note [format "placed %s at %.3f %.3f, %.1f um from its neighbour" [lindex $cell 0] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]]
}

# Reroute the nets whose pins changed
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    note "rerouting $name"
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer($design) -verbose 1
note "detailed route: [drt::detailed_route_num_drvs] violations"

# Time both corners on the extracted wires, a scene each
foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_$release.lib*]
    }
}
read_liberty $tile_build/lane_tile_ff.lib
set scene_libraries {}
foreach scene {SS FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            dict lappend scene_libraries $scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${scene}_nldm_$release.lib*]
        }
    }
    foreach sram $srams {
        dict lappend scene_libraries $scene $platform/lib/NLDM/$sram.lib
    }
    dict lappend scene_libraries $scene $tile_build/lane_tile_[string tolower $scene].lib
}
foreach scene {SS FF} {
    define_scene $scene -liberty [dict get $scene_libraries $scene]
}
set ::clock_tree_built 1
load_constraints $constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# Time each corner on extracted wires
proc note_timing {when} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    foreach scene {SS FF} {
        note [format "%s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $when $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    note [format "%s: %d slew, %d capacitance and %d fanout violations" $when {*}[dict values [limit_violations]]]
}
note_timing "after the edits"

# Repair slew, setup and hold on what the change touched, with every start cell and untouched net held
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![string match ${prefix}_* [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}
estimate_parasitics -placement
repair_limits
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Legalize the repair's cells, the start cells held again
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Reroute every net on a new cell, and the start nets that the change touched
set rerouted $touched
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        continue
    }
    if {![string match u_${prefix}_* [$inst getName]] && [lsearch -exact [lmap cell $cells {lindex $cell 0}] [$inst getName]] < 0} {
        note "repair added [$inst getName] [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set rerouted [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set stream [open $build/reports/eco_nets.txt w]
puts $stream "# Generated by flow/eco.tcl: the nets that the ECO rerouted"
puts $stream [join [lsort [dict keys $rerouted]] \n]
close $stream
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_repair_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer($design) -verbose 1
note "repair: [dict size $rerouted] nets rerouted, [drt::detailed_route_num_drvs] violations"
note_timing "after the repair"

# Fill again, and count what moved
set fillers {}
foreach flavour {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
set moved 0
set added 0
set stream [open $build/reports/eco_cells.txt w]
puts $stream "# Generated by flow/eco.tcl: the cells that the ECO added, with their places in um"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $start_places $name]} {
        lassign [$inst getLocation] x y
        puts $stream [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr added
        continue
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        note "moved or resized $name"
        incr moved
    }
}
close $stream
note "$added cells added, $moved start cells moved or resized, [dict size $rerouted] nets rerouted on purpose"

# Report the paths through the new cells, and the worst ones
set report $build/reports/eco_timing.rpt
set stream [open $report w]
puts $stream "# Generated by flow/eco.tcl: the paths into and out of the ECO's cells"
close $stream
foreach scene {SS FF} {
    foreach kind {max min} {
        report_checks -path_delay $kind -scene $scene -through [get_cells u_${prefix}_*] -group_path_count 10 \
            -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -path_delay $kind -scene $scene -group_path_count 3 -digits 1 >> $report
    }
}
note_timing "after the fill"

# Check and save
set findings {}
check_placement -verbose -report_file_name $build/reports/eco_placement.rpt
tee -variable messages [list drt::check_drc -output_file $build/reports/eco_check_drc.rpt]
if {![regexp {check_drc: (\d+) violations} $messages -> markers] || $markers ne "0"} {
    lappend findings "routing: violations after the ECO, see $build/reports/eco_check_drc.rpt"
}
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
if {$antennas} {
    lappend findings "antenna: $antennas violations, see $build/reports/eco_antenna.rpt"
}
close $log
report_findings eco $findings
save_stage final
