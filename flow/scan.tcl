# Scan flops and chains

# Load the stage before, and the constraints
source flow/common.tcl
load_stage 3_power_grid
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]

# Find the shift enable
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Swap each flop for its scan twin, shift enable on scan_en
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx\d+_} $name {SDFHx1_} twin]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![string match SDFHx1_* $name]} {
            lappend findings "scan: [$inst getName] ($name) has no scan twin"
        }
        continue
    }

    # Put the twin in the flop's place under the same name, with the same nets
    set flop [$inst getName]
    $inst rename ${flop}_plain
    set scan [odb::dbInst_create $block [$db findMaster $twin] $flop]

    # Keep a spare flop where the floorplan fixed it
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus FIRM
    }
    # A spare flop's data input is on its group's kept tie net, which is released while the pins move
    set kept {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            if {[$net isDoNotTouch]} {
                lappend kept $net
                $net setDoNotTouch 0
            }
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $kept {
        $net setDoNotTouch 1
    }
    set output [[$scan findITerm QN] getNet]

    # Tie SI to the flop's own output until the chains are stitched, so that placement sees no new nets
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${flop}_scan]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# Put each clock gate's test enable on scan_en
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
        $test disconnect
        $test connect $enable
        incr moved
    }
    incr gates
}
puts "scan: $gates clock gates, $moved of them moved onto scan_en"

# Drop ties and buffers left without loads
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Move a pin onto a chain net
proc join_chain {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    $iterm disconnect
    $iterm connect $net
    drop_dead_drivers $old
}

# Cut units into equal flop counts
proc cut {units parts} {
    set total [flop_count $units]
    set result {}
    set start 0
    set count 0
    for {set part 1} {$part <= $parts} {incr part} {
        set end $start
        while {$end < [llength $units] && ($part == $parts || $count < round($part * $total / double($parts)))} {
            incr count [llength [lindex $units $end]]
            incr end
        }
        lappend result [lrange $units $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# Trace a clock pin to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Snake units over rows of a height
proc snake {units height} {
    global dbu
    set rows [dict create]
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        dict lappend rows [expr {$y / round($height * $dbu)}] [list $x $unit]
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap entry $row {lindex $entry 1}]
        set forward [expr {!$forward}]
    }
    return $order
}

# Sort units by x (0) or y (1)
proc sort_units {units axis} {
    lsort -command [list apply {{axis a b} {
        expr {[lindex [[lindex $a 0] getLocation] $axis] - [lindex [[lindex $b 0] getLocation] $axis]}
    }} $axis] $units
}

# Keep synchronizers off both chain ends
proc plain_ends {units} {
    set plain [lsearch -all [lmap unit $units {llength $unit}] 1]
    if {[llength $plain] < 2} {
        return $units
    }
    if {[llength [lindex $units end]] > 1} {
        set index [lindex $plain end]
        set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
    }
    if {[llength [lindex $units 0]] > 1} {
        set index [lindex $plain 0]
        set units [concat [list [lindex $units $index]] [lreplace $units $index $index]]
    }
    return $units
}

# Count flops in units
proc flop_count {units} {
    tcl::mathop::+ 0 {*}[lmap unit $units {llength $unit}]
}

if {$design eq "aerial_engine"} {
    # Place roughly once, so that the chains can follow the flops' locations. The cells are unplaced again
    # at the end, and global placement starts afresh with the chains stitched.
    set loose [lmap inst [$block getInsts] {
        if {[$inst isPlaced]} continue
        $inst getName
    }]
    global_placement -density 0.68 -pad_left 1 -pad_right 1

    # Group the flops by clock into units. A synchronizer's stages form one unit in stage order, so that a
    # first stage shifts only into its own second stage, as the crossing check asks, and never ends a chain.
    set units(clk) {}
    set units(pclk) {}
    set stages [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_root [$inst findITerm CLK]]
        if {$clock ni {clk pclk}} {
            lappend findings "scan: [$inst getName] is clocked from '$clock', on no chain"
            continue
        }
        if {[regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> synchronizer stage]} {
            dict set stages $clock $synchronizer $stage $inst
        } else {
            lappend units($clock) [list $inst]
        }
    }
    set synchronizers 0
    foreach clock [dict keys $stages] {
        dict for {synchronizer flops} [dict get $stages $clock] {
            lappend units($clock) [lmap stage [lsort -integer [dict keys $flops]] {dict get $flops $stage}]
            incr synchronizers
        }
    }
    puts "scan: [flop_count $units(clk)] clk and [flop_count $units(pclk)] pclk flops, $synchronizers synchronizers"

    # Find the tile rows, north first
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lane_tile"} continue
        if {[clock_root [$inst findITerm clk]] ne "clk"} {
            lappend findings "scan: tile [$inst getName] is not clocked from clk"
        }
        lappend tiles [list {*}[$inst getLocation] $inst]
    }
    set rows {}
    foreach y [lsort -integer -decreasing -unique [lmap tile $tiles {lindex $tile 1}]] {
        lappend rows [lmap tile [lsort -integer -index 0 [lsearch -all -inline -index 1 $tiles $y]] {lindex $tile 2}]
    }
    set tile_chains [llength [lsearch -all -inline [lmap iterm [[lindex $tiles 0 2] getITerms] {[$iterm getMTerm] getName}] scan_in*]]
    set chains [expr {[llength $rows] * $tile_chains}]
    if {[llength [get_ports scan_in*]] != $chains + 1} {
        lappend findings "scan: [llength [get_ports scan_in*]] scan inputs for $chains clk chains and one pclk chain"
    }

    # Split the clk flops at the tile rows' west edge
    set tiles_west [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 0}]]
    set sides(west) {}
    set sides(east) {}
    foreach unit $units(clk) {
        if {[lindex [[lindex $unit 0] getLocation] 0] < $tiles_west} {
            lappend sides(west) $unit
        } else {
            lappend sides(east) $unit
        }
    }

    # Share the 2 x 4 tile chains and the top's clk flops over the eight clk chains. Chain c runs through
    # tile chain c mod 4 of each tile in row c / 4 (north row first), west to east. Each side's clk flops
    # are cut by height into halves, the north half for the north row's chains, and each half into one band
    # for each tile chain, so that chain c also holds band c mod 4 of both sides' halves for its row.
    foreach side {west east} {
        set bands($side) {}
        foreach half [lreverse [cut [sort_units $sides($side) 1] [llength $rows]]] {
            foreach band [cut [sort_units $half 1] $tile_chains] {
                lappend bands($side) [snake $band 2.16]
            }
        }
    }

    # Stitch each chain QN to SI: chain c takes its four tile chains, its east band and its west band, so
    # that it ends near the scan pins in the north-west. The RTL wires the tile chains from scan_in
    # through the row, so that the tiles' scan inputs keep their RTL drivers: a tile pin that this would
    # move is a finding. The pclk chain is one snake.
    # Every SDFHx1 inverts, so the QN of the flop at position i (from 0) shows scan_in inverted when i is
    # even, and scan_out shows scan_in after N shifts, inverted when the chain's length N is odd.
    for {set chain 0} {$chain <= $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $previous
        }
        if {$chain < $chains} {
            set row [lindex $rows [expr {$chain / $tile_chains}]]
            set tile_chain [expr {$chain % $tile_chains}]
            set tail [plain_ends [concat [lindex $bands(east) $chain] [lindex $bands(west) $chain]]]
        } else {
            set row {}
            set tail [plain_ends [snake $units(pclk) 2.16]]
        }
        if {[llength [lindex $tail end]] > 1} {
            lappend findings "scan: chain $chain ends on a synchronizer"
        }
        foreach tile $row {
            set input [$tile findITerm "scan_in\[$tile_chain\]"]
            if {[$input getNet] ne $previous} {
                lappend findings "scan: [$tile getName]/scan_in\[$tile_chain\] is not wired by the RTL as chain $chain passes it"
            }
            join_chain $input $previous
            set output [$tile findITerm "scan_out\[$tile_chain\]"]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$tile getName]_scan_out\[$tile_chain\]"]
                $output connect $previous
            }
        }
        foreach inst [concat {*}$tail] {
            join_chain [$inst findITerm SI] $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Drive scan_out from the chain's end. The net that the RTL ran from the row's last tile to the port
        # keeps the port's name, so that the netlist would drive the port twice: it takes the tile pin's name.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set dead [$port getNet]
        $port disconnect
        $port connect $previous
        if {$dead ne "NULL" && $dead ne $previous && [$dead getName] eq [$port getName] && [llength $row]} {
            $dead rename "[[lindex $row end] getName]_scan_out\[$tile_chain\]"
        }
        drop_dead_drivers $dead
        if {$chain < $chains} {
            puts "scan: chain $chain holds tile chain $tile_chain of [join [lmap tile $row {$tile getName}] {, }] and [flop_count $tail] top flops"
        } else {
            puts "scan: chain $chain holds [flop_count $tail] pclk flops"
        }
    }

    # Unplace the cells again
    foreach name $loose {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus NONE
        }
    }
}
global_connect

# Check the constraints, and report findings
lappend findings {*}[check_constraints scan]
report_findings scan $findings
save_stage 4_scan
