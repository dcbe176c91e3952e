# Global placement

# Load the stage before, and the constraints
source flow/common.tcl
load_stage 4_scan
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]

# Set the routing layers, and keep repairs off cells without a scan twin or of poor pin access
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer($design) -clock $min_layer-$max_layer($design)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}

if {$design eq "lane_tile"} {
    # Find the port registers: flops with D on an input, or QN driving an output directly or through one inverter
    set registers {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
                set iterm [lindex [lmap driver [[[$inst findITerm A] getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set driver
                }] 0]
                set inst [$iterm getInst]
            }
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D QN}} {
                dict set registers [$inst getName] $inst
            }
        }
    }

    # Guide them into a band of 16 rows along the pin edge
    set core [$block getCoreArea]
    set edge [odb::dbRegion_create $block port_registers]
    $edge setRegionType INCLUSIVE
    odb::dbBox_create $edge [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(16 * 0.27 * $dbu)}]
    set group [odb::dbGroup_create $edge port_registers]
    foreach inst [dict values $registers] {
        $group addInst $inst
    }
    puts "guide: [dict size $registers] port registers along the pin edge"
}

# Place the cells, timing driven
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1

if {$design eq "lane_tile"} {
    # Order the flops of each chain up the west half of its stripe and back down the east half
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [lmap inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }]]
    set chains [llength [get_ports scan_in*]]
    set bin [expr {round(2.16 * $dbu)}]
    set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set order {}
        foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {1 -1} {
            set rows [dict create]
            foreach inst $part {
                lassign [$inst getLocation] x y
                dict lappend rows [expr {$direction * ($y / $bin)}] [list $x $inst]
            }
            set forward 1
            foreach key [lsort -integer [dict keys $rows]] {
                set row [lsort -integer -index 0 [dict get $rows $key]]
                if {!$forward} {
                    set row [lreverse $row]
                }
                lappend order {*}[lmap entry $row {lindex $entry 1}]
                set forward [expr {!$forward}]
            }
        }

        # Stitch scan_in to the first SI, and each QN to the next SI
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $previous
        }
        foreach inst $order {
            set shift [$inst findITerm SI]
            $shift disconnect
            $shift connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Drive scan_out from the last QN, and drop the buffer and tie that drove it
        set port [$block findBTerm "scan_out\[$chain\]"]
        set dead [$port getNet]
        $port disconnect
        $port connect $previous
        while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
            set driver [[lindex [$dead getITerms] 0] getInst]
            set next "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $dead
            set dead $next
        }
        puts "scan: chain $chain holds [llength $order] flops"
    }
}

# Buffer the ports, and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_limits
global_connect
report_stage_timing global_place

# Check constraints, macros and supplies, and report findings
lappend findings {*}[check_constraints global_place]
lappend findings {*}[check_macros]
lappend findings {*}[check_supplies global_place 0]
report_findings global_place $findings
save_stage 5_global_place
