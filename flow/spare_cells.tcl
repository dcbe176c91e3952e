# Spare cells

# Sourced by the floorplan once the rows and taps stand. Each spare group, the revision ties and the full-scale
# flag are placed as fixed cells near a point that the floorplan's geometry gives, before global placement.

# Index the free row space: segments by row bottom, and the cells already placed
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_dbu [$site getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Width of a cell as placed, a flop at its scan twin's width
proc placed_width {inst} {
    global db
    set master [$inst getMaster]
    if {[regsub {^DFFHQNx\d+_} [$master getName] {SDFHx1_} twin]} {
        set master [$db findMaster $twin]
    }
    return [$master getWidth]
}

# Find whether a span of one row is inside a segment and free
proc span_free {y x1 x2} {
    global rows taken
    if {![dict exists $rows $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $rows $y] {
        if {$x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1]} {
            set inside 1
        }
    }
    if {!$inside || ![dict exists $taken $y]} {
        return $inside
    }
    foreach span [dict get $taken $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Place cells in lines on adjacent rows, as near to a point as free rows allow, and fix them
proc place_fixed {lines x y} {
    global rows taken site_dbu row_height dbu
    set widths [lmap line $lines {tcl::mathop::+ 0 {*}[lmap inst $line {placed_width $inst}]}]
    set width [tcl::mathfunc::max {*}$widths]
    set height [expr {[llength $lines] * $row_height}]
    set x0 [expr {round(($x * $dbu - $width / 2.0) / $site_dbu) * $site_dbu}]
    set y0 [expr {round(($y * $dbu - $height / 2.0) / $row_height) * $row_height}]
    set candidates {}
    for {set dy -40} {$dy <= 40} {incr dy} {
        for {set dx -400} {$dx <= 400} {incr dx} {
            lappend candidates [list [expr {hypot($dx * $site_dbu, $dy * $row_height)}] \
                [expr {$x0 + $dx * $site_dbu}] [expr {$y0 + $dy * $row_height}]]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate -> left bottom
        set free 1
        for {set line 0} {$line < [llength $lines] && $free} {incr line} {
            set free [span_free [expr {$bottom + $line * $row_height}] $left [expr {$left + $width}]]
        }
        if {!$free} continue
        for {set line 0} {$line < [llength $lines]} {incr line} {
            set row_y [expr {$bottom + $line * $row_height}]
            set orient [lindex [dict get $rows $row_y] 0 2]
            set cell_x $left
            foreach inst [lindex $lines $line] {
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                incr cell_x [placed_width $inst]
            }
            dict lappend taken $row_y [list $left [expr {$left + $width}]]
        }
        return [list [expr {($left + $width / 2.0) / $dbu}] [expr {($bottom + $height / 2.0) / $dbu}]]
    }
    return {}
}

# Split a group's cells into two lines of about equal width
proc two_lines {insts} {
    set total [tcl::mathop::+ 0 {*}[lmap inst $insts {placed_width $inst}]]
    set lines {{} {}}
    set width 0
    foreach inst $insts {
        set line [expr {$width < $total / 2.0 ? 0 : 1}]
        lset lines $line [concat [lindex $lines $line] [list $inst]]
        incr width [placed_width $inst]
    }
    return $lines
}

# Collect the groups and the revision ties by name
set groups [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(g_spare\[\d+\]\.u_spare|u_spare_apb)\.} $name -> group]} {
        dict lappend groups $group $inst
    } elseif {[regexp {^u_apb_registers\.g_metal\[(\d+)\]\.u_tie\.u_(high|low)$} $name -> position kind]} {
        dict set ties $position $kind $inst
    }
}

# Give each group its place: a grid of 3 by 4 over the tile's core, and at the top the units that a fix would
# touch, the spine and the strips beside the tiles
set places {}
if {$design eq "lane_tile"} {
    for {set index 0} {$index < 12} {incr index} {
        set column [expr {$index % 3}]
        set row [expr {$index / 3}]
        lappend places "g_spare\[$index\].u_spare" "grid column $column row $row" \
            [expr {$margin + ($column + 0.5) * $core_width / 3}] [expr {$margin + ($row + 0.5) * $core_height / 4}]
    }
} else {
    set spine_y [expr {($spine_bottom + $spine_top) / 2}]
    set kernel_y [expr {$spine_top + 42.0}]
    set ring_y [expr {$spine_bottom - 21.0}]
    set west_gap_x [expr {($sram_east - $sram_channel + $tiles_west - $tile_halo_x) / 2}]
    set east_strip_x [expr {($tiles_west + $row_width + $tile_halo_x + $core_right) / 2}]
    set north_y [expr {($spine_top + 84.0 + $core_top) / 2 + 4}]
    set channel_x {}
    for {set channel 0} {$channel < 3} {incr channel} {
        set sram_x [expr {$margin + ($channel + 1) * ($sram_width + $sram_channel) - $sram_channel / 2}]
        lappend channel_x $sram_x
    }
    set index 0
    foreach {place x y} [list \
            "stream input" [expr {$margin + 8}] $spine_y \
            "kernel feeder, channel 1" [lindex $channel_x 0] $kernel_y \
            "kernel feeder, channel 2" [lindex $channel_x 1] $kernel_y \
            "kernel feeder, channel 3" [lindex $channel_x 2] $kernel_y \
            "sequencer" $west_gap_x $kernel_y \
            "mask feeder, channel 1" [lindex $channel_x 0] $ring_y \
            "mask feeder, channel 2" [lindex $channel_x 1] $ring_y \
            "mask feeder, channel 3" [lindex $channel_x 2] $ring_y \
            "window feeder" $west_gap_x $ring_y \
            "mask feeder, south west" [lindex $channel_x 0] [expr {$ring_y - 50}] \
            "mask feeder, south east" [lindex $channel_x 2] [expr {$ring_y - 50}] \
            "status counters" [expr {$west_gap_x - 15}] $north_y \
            "tap register" [lindex $channel_x 2] $spine_y \
            "spine, tile column 0" [expr {$tiles_west + $tile_width / 2}] $spine_y \
            "spine, channel 1" [expr {$tiles_west + $tile_width + $tile_channel / 2}] $spine_y \
            "spine, tile column 1" [expr {$tiles_west + 1.5 * $tile_width + $tile_channel}] $spine_y \
            "spine, channel 2" [expr {$tiles_west + 2 * $tile_width + 1.5 * $tile_channel}] $spine_y \
            "spine, tile column 2" [expr {$tiles_west + 2.5 * $tile_width + 2 * $tile_channel}] $spine_y \
            "spine, channel 3" [expr {$tiles_west + 3 * $tile_width + 2.5 * $tile_channel}] $spine_y \
            "result collector" [expr {$tiles_west + 3.5 * $tile_width + 3 * $tile_channel}] $spine_y \
            "output FIFO" $east_strip_x $spine_y \
            "output FIFO, north" $east_strip_x [expr {$spine_y + 80}] \
            "output FIFO, south" $east_strip_x [expr {$spine_y - 80}]] {
        lappend places "g_spare\[$index\].u_spare" $place $x $y
        incr index
    }
    set apb_x [expr {$margin + 35}]
    lappend places u_spare_apb "APB registers" $apb_x $north_y
}

# Place the groups
set spare_cells 0
foreach {group place x y} $places {
    if {![dict exists $groups $group]} {
        lappend findings "spare cells: no group $group for the $place"
        continue
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
    set centre [place_fixed [two_lines $insts] $x $y]
    if {$centre eq ""} {
        lappend findings "spare cells: no free rows near ($x, $y) for $group"
        continue
    }
    foreach inst $insts {
        if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_cells [llength $insts]
    puts [format "spare cells: %s, %d cells at (%.1f, %.1f) um for the %s" $group [llength $insts] {*}$centre $place]
    dict unset groups $group
}
foreach group [dict keys $groups] {
    lappend findings "spare cells: group $group has no place"
}

# Keep the spare groups' tie nets as they are, so that repair neither buffers nor replaces them
set tie_nets 0
foreach inst [$block getInsts] {
    if {[regexp {u_spare(_apb)?\.u_tie$} [string map {\\ {}} [$inst getName]]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
                incr tie_nets
            }
        }
    }
}
if {$tie_nets != [llength $places] / 4} {
    lappend findings "spare cells: $tie_nets tie nets kept for [expr {[llength $places] / 4}] groups"
}

# Place the revision ties side by side beside the APB group, each bit's high tie then its low tie, and keep their nets
if {[dict size $ties] > 0} {
    set line {}
    foreach position [lsort -integer [dict keys $ties]] {
        foreach kind {high low} {
            set inst [dict get $ties $position $kind]
            lappend line $inst
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
    set centre [place_fixed [list $line] [expr {$apb_x + 8}] $north_y]
    if {$centre eq ""} {
        lappend findings "revision ties: no free row beside the APB group"
    } else {
        puts [format "revision ties: %d cells at (%.1f, %.1f) um" [llength $line] {*}$centre]
    }
}

# Keep the full-scale flag by the output stream, whose words set it
if {$design eq "aerial_engine"} {
    set centre {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_error_flags\.flags\[6\]} [string map {\\ {}} [$inst getName]]]} {
            set centre [place_fixed [list [list $inst]] [expr {$east_strip_x - 4}] [expr {$spine_y + 6}]]
            set flag [$inst getName]
        }
    }
    if {$centre eq ""} {
        lappend findings "full-scale flag: u_error_flags.flags\[6\] not found or not placed"
    } else {
        puts [format "full-scale flag: %s at (%.1f, %.1f) um" $flag {*}$centre]
    }
}
puts "spare cells: $spare_cells cells in [expr {[llength $places] / 4}] groups"
