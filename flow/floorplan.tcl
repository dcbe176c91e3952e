# Floorplan

# Load the netlist and its constraints
source flow/common.tcl
load_stage 1_synth.v
set findings [lmap line [load_constraints $constraints/$design/func.sdc] {string cat "constraints: $line"}]

# Find the core site and the narrowest tap cell of the R flavour
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_width inf
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site $candidate
        }
    }
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP" && [string match *_R [$master getName]] && [$master getWidth] < $tap_width} {
            set tap [$master getName]
            set tap_width [$master getWidth]
        }
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Snap a length in microns to a pitch
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Keep a core margin of four rows
set margin [expr {4 * $row_height}]

if {$design eq "lane_tile"} {
    # Sum the cell area, each flop at its scan twin's size
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regsub {^DFFHQNx\d+_} [$master getName] {SDFHx1_} twin]} {
            set master [$db findMaster $twin]
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # Size the core at 58% and 1.5:1, tall, with the pin edge short
    set utilization 0.58
    set tile_aspect 1.5

    # Leave 8% more for the taps, port buffers, clock tree and repairs
    # The first routed tile grew 5% from placement to its final layout and
    # ended at 61%, so the allowance now covers everything up to routing.
    set placed_area [expr {1.08 * $cell_area}]
    set core_width [snap [expr {sqrt($placed_area / $utilization / $tile_aspect)}] $site_width]
    set core_height [snap [expr {$tile_aspect * $core_width}] [expr {2 * $row_height}]]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]

    # Take an earlier tile's outline where a build must keep it
    if {[info exists env(OUTLINE_DEF)]} {
        set stream [open $env(OUTLINE_DEF)]
        set text [read $stream]
        close $stream
        if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_width old_height]} {
            error "floorplan: $env(OUTLINE_DEF) has no die area"
        }
        puts [format "tile: outline of %s in place of the sized core %.3f x %.3f um" $env(OUTLINE_DEF) $core_width $core_height]
        set die_width [expr {double($old_width) / $dbu}]
        set die_height [expr {double($old_height) / $dbu}]
        set core_width [expr {$die_width - 2 * $margin}]
        set core_height [expr {$die_height - 2 * $margin}]
    }
    puts [format "tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $cell_area $core_width $core_height $die_width $die_height]
    initialize_floorplan -site [$site getName] \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl

    # Group the pins along the south edge, west to east, the taps and the clock in the middle
    set groups [list \
        [get_ports {win_valid win_last win_row[*] win_beat[*] win_data[*]}] \
        [get_ports {rst_n tap_valid tap_point[*] tap_index[*] tap_re[*] clk tap_im[*] tap_weight[*] tap_accept}] \
        [get_ports {res_request res_full res_valid res_last res_data[*]}] \
        [get_ports {scan_en scan_in[*] scan_out[*]}]]
    set pin_count [llength [get_ports *]]
    set grouped [tcl::mathop::+ {*}[lmap group $groups {llength $group}]]
    if {$grouped != $pin_count} {
        lappend findings "pins: $grouped of $pin_count ports are in a pin group"
    }

    # Spread the pins over the M5 tracks inside the core margins, with four free slots between groups
    set pin_layer [[$db getTech] findLayer M5]
    set tracks [lmap x [[$block findTrackGrid $pin_layer] getGridX] {
        if {$x < $margin * $dbu || $x > ($die_width - $margin) * $dbu} continue
        expr {double($x) / $dbu}
    }]
    set gap 4
    set slots [expr {$pin_count + $gap * ([llength $groups] - 1)}]
    set step [expr {[llength $tracks] / $slots}]
    set first [expr {([llength $tracks] - $step * ($slots - 1)) / 2}]
    set slot 0
    foreach group $groups {
        foreach port $group {
            set x [lindex $tracks [expr {$first + $slot * $step}]]
            place_pin -pin_name [get_name $port] -layer M5 -location [list $x 0.096] \
                -pin_size {0.024 0.192} -force_to_die_boundary
            incr slot
        }
        incr slot $gap
    }
} else {
    set tile_master [$db findMaster lane_tile]
    set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
    set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

    # Size the core from two tile rows and the spine, the die at 2:1
    set spine 12.0
    set die_aspect 2.0
    set core_height [expr {ceil((2 * $tile_height + $spine) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [snap [expr {$die_aspect * $die_height}] $site_width]
    set core_width [expr {$die_width - 2 * $margin}]
    set core_top [expr {$margin + $core_height}]
    set core_right [expr {$margin + $core_width}]
    initialize_floorplan -site [$site getName] \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin $core_right $core_top]
    source $platform/openRoad/make_tracks.tcl
    set spine_bottom [expr {$margin + $tile_height}]
    set spine_top [expr {$spine_bottom + $spine}]

    # Keep the SRAMs one M4 track off the spine, since place_macro moves their pins onto the tracks
    set track [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
    set sram_channel 12.0
    set wide_srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_256x256" *] {get_name $cell}]]
    if {[llength $wide_srams] == 3} {
        # Place the two kernel SRAMs north of the spine and the mask SRAM south of it under the second, pins east.
        # The SRAM end keeps the width of four 256x128 columns with their 12 um channels, so the tiles keep their
        # places, and the width left goes to the two pin-side channels.
        set sram_end [expr {4 * (16.72 + $sram_channel)}]
        set wide_width [expr {double([[$db findMaster fakeram7_256x256] getWidth]) / $dbu}]
        set wide_height [expr {double([[$db findMaster fakeram7_256x256] getHeight]) / $dbu}]
        set sram_channel [expr {($sram_end - 2 * $wide_width) / 2}]
        lassign $wide_srams kernel_west kernel_east mask
        set east_x [expr {$margin + $wide_width + $sram_channel}]
        place_macro -macro_name $kernel_west -location [list $margin [expr {$spine_top + $track}]] -orientation MY
        place_macro -macro_name $kernel_east -location [list $east_x [expr {$spine_top + $track}]] -orientation MY
        place_macro -macro_name $mask -location [list $east_x [expr {$spine_bottom - $wide_height - $track}]] -orientation MY
        set sram_east [expr {$margin + $sram_end}]
        puts [format "srams: %s and %s north, %s south, channels %.3f um" $kernel_west $kernel_east $mask $sram_channel]
    } else {
        # Place the kernel and ring SRAMs in columns, kernel north of the spine and ring south of it
        set kernel_srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] {get_name $cell}]]
        set ring_srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_name $cell}]]
        set sram_width [expr {double([[$db findMaster fakeram_256x128] getWidth]) / $dbu}]
        set ring_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
        set x $margin
        foreach kernel $kernel_srams ring $ring_srams {
            place_macro -macro_name $kernel -location [list $x [expr {$spine_top + $track}]] -orientation MY
            place_macro -macro_name $ring -location [list $x [expr {$spine_bottom - $ring_height - $track}]] -orientation MY
            set x [expr {$x + $sram_width + $sram_channel}]
        }
        set sram_east $x
    }

    # Measure the width left beside the tile rows, 8 um apart
    set tile_channel 8.0
    set row_width [expr {4 * $tile_width + 3 * $tile_channel}]
    set spare [expr {$core_right - $sram_east - $row_width}]
    if {$spare < 2 * $sram_channel} {
        lappend findings [format "floorplan: %.1f um east of the SRAMs leaves no room for the feeders and the collector" $spare]
    }

    # Place the tiles in two rows of four, the south row mirrored to face the spine,
    # with the spare width split between the feeders to the west and the collector to the east
    set tiles_west [snap [expr {$sram_east + $spare / 2}] $site_width]
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lane_tile" *] {get_name $cell}]]
    foreach tile $tiles {
        regexp {(\d+)$} $tile -> index
        set x [expr {$tiles_west + ($index % 4) * ($tile_width + $tile_channel)}]
        if {$index < 4} {
            place_macro -macro_name $tile -location [list $x $spine_top] -orientation R0
        } else {
            place_macro -macro_name $tile -location [list $x $margin] -orientation MX
        }
    }
    puts [format "top: tile %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um, tiles from x %.3f um" \
        $tile_width $tile_height $core_width $core_height $die_width $die_height $spine_bottom $spine_top $tiles_west]

    # Keep rows clear of the macros' edges and out of the tile channels
    set sram_halo 2.16
    set tile_halo_x [expr {$tile_channel / 2}]
    set tile_halo_y 1.08
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        if {[[$inst getMaster] getName] eq "lane_tile"} {
            set halo [list $tile_halo_x $tile_halo_y $tile_halo_x $tile_halo_y]
        } else {
            set halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
        }
        odb::dbBox_create $inst {*}[lmap value $halo {expr {round($value * $dbu)}}]
        $inst setPlacementStatus FIRM
    }
    cut_rows -halo_width_x 0 -halo_width_y 0

    if {[info exists env(PIN_ORDER_DEF)] || [info exists env(PIN_ORDER)]} {
        # Hold the pins of an earlier routed top on their edges, layers and order. The spine pins move with the
        # spine by a whole number of 0.192 um, which keeps both the M4 and the M6 pins on their tracks, and the
        # north pins keep their x, since the SRAMs below them do not move. The pins come as boxes in database
        # units, from the list that flow/pin_order.tcl wrote from the earlier database, or else from its DEF.
        set pins {}
        if {[info exists env(PIN_ORDER)]} {
            set source $env(PIN_ORDER)
            set stream [open $source]
            foreach line [split [read $stream] \n] {
                switch -- [lindex $line 0] {
                    die {lassign $line -> old_width old_height}
                    pin {lappend pins [lrange $line 1 end]}
                }
            }
            close $stream
        } else {
            set source $env(PIN_ORDER_DEF)
            set stream [open $source]
            set text [read $stream]
            close $stream
            regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_width old_height
            foreach {-> name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
                    {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                    $text] {
                lappend pins [list [string map {\\ {}} $name] $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
        set old_width [expr {double($old_width) / $dbu}]
        set old_height [expr {double($old_height) / $dbu}]
        set shift [expr {round(($die_height - $old_height) / 2 / 0.192) * 0.192}]
        set held 0
        foreach pin $pins {
            lassign $pin name layer x1 y1 x2 y2
            set centre_x [expr {($x1 + $x2) / 2.0 / $dbu}]
            set centre_y [expr {($y1 + $y2) / 2.0 / $dbu}]
            set size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
            if {$centre_x < 1} {
                set location [list $centre_x [expr {$centre_y + $shift}]]
            } elseif {$centre_x > $old_width - 1} {
                set location [list [expr {$die_width - $old_width + $centre_x}] [expr {$centre_y + $shift}]]
            } else {
                set location [list $centre_x [expr {$die_height - $old_height + $centre_y}]]
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            incr held
        }

        # Put each pin back on its earlier box to the database unit where the die is the earlier one, since a
        # centre and size round a box of odd length by one unit
        if {[info exists env(PIN_EXACT)]} {
            if {$shift != 0 || abs($die_width - $old_width) > 1e-6} {
                error "pins: PIN_EXACT needs the earlier die, $old_width x $old_height um"
            }
            foreach pin $pins {
                lassign $pin name layer x1 y1 x2 y2
                set bpin [lindex [[$block findBTerm $name] getBPins] 0]
                foreach box [$bpin getBoxes] {
                    odb::dbBox_destroy $box
                }
                odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
            }
        }
        set pin_count [llength [get_ports *]]
        if {$held != $pin_count} {
            lappend findings "pins: $held of $pin_count ports placed from $source"
        }
        puts [format "pins: %d held from %s, the spine's moved by %.3f um" $held $source $shift]
    } else {
        # Place the streams at the spine, and APB and scan above the kernel store
        set spine_pins [list [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
        set_io_pin_constraint -region left:[join $spine_pins -] -pin_names [get_ports {clk rst_n s_axis_*}]
        set_io_pin_constraint -region right:[join $spine_pins -] -pin_names [get_ports {m_axis_*}]
        set_io_pin_constraint -region top:[expr {$margin + 1}]-[expr {$sram_east - $sram_channel}] \
            -pin_names [get_ports {pclk presetn apb_* scan_*}]
        place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
    }
}

# Insert taps at the kit's distance and at each row end
tapcell -tapcell_master $tap -endcap_master $tap -distance 25

# Place the spare cells
if {[info exists env(SPARE_CELLS)]} {
    source flow/spare_cells.tcl
}

# Check the macros, and report findings
lappend findings {*}[check_macros]
report_findings floorplan $findings
save_stage 2_floorplan
