# Congestion picture of the top

set build $env(BUILD_DIR)
set platform $env(FLOW_HOME)/platforms/asap7

# Read the views and the clock tree stage
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $env(SRAMS) {
    read_lef $platform/lef/$sram.lef
}
read_lef $env(TILE_LEF)

# Read the stage's DEF, because its database has a newer schema than the picture tool reads
read_def $build/7_clock_tree.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route as the global route stage does
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.0
tee -variable messages {global_route -allow_congestion -verbose}

# Find the overflow in the final congestion report
set overflow {}
foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical overflow
}
if {$overflow eq ""} {
    puts "congestion picture: no congestion report from the global router"
    exit 1
}
puts "congestion picture: overflow $horizontal horizontal, $vertical vertical, $overflow in total"

# List the gcells that a macro reaches into
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set covered {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
        if {[lindex $grid_x $x+1] <= [$box xMin] || [lindex $grid_x $x] >= [$box xMax]} {
            continue
        }
        for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
            if {[lindex $grid_y $y+1] > [$box yMin] && [lindex $grid_y $y] < [$box yMax]} {
                dict set covered $x,$y 1
            }
        }
    }
}

# Find the fullest gcell outside the macros over the die and west of the tiles, as the heat map rates it: the
# router's usage, which holds the reserve and the blockages, over the tracks, summed over the layers of each
# direction, the worse direction
set tiles_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] ni $env(SRAMS)} {
        set tiles_west [expr {min($tiles_west, [[$inst getBBox] xMin])}]
    }
}
set directions {horizontal {M2 M4 M6} vertical {M3 M5 M7}}
set worst [dict create die {-1} {SRAM end} {-1}]
for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    set regions [expr {[lindex $grid_x $x+1] <= $tiles_west ? {die {SRAM end}} : {die}}]
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
        if {[dict exists $covered $x,$y]} {
            continue
        }
        foreach {direction layers} $directions {
            set capacity 0.0
            set usage 0.0
            foreach name $layers {
                set layer [$tech findLayer $name]
                set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
                set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
            }
            if {$capacity == 0} {
                continue
            }
            foreach region $regions {
                if {100.0 * $usage / $capacity > [lindex [dict get $worst $region] 0]} {
                    dict set worst $region [list [expr {100.0 * $usage / $capacity}] $x $y $direction $layers]
                }
            }
        }
    }
}
set units [$block getDbUnitsPerMicron]
dict for {region found} $worst {
    lassign $found percent x y direction layers
    set shares [lmap name $layers {
        set layer [$tech findLayer $name]
        format "%s %g/%g" $name [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y]
    }]
    puts [format "congestion picture: worst gcell of the %s (%.2f, %.2f) (%.2f, %.2f) um %.1f%% %s (%s)" $region \
        [expr {double([lindex $grid_x $x]) / $units}] [expr {double([lindex $grid_y $y]) / $units}] \
        [expr {double([lindex $grid_x $x+1]) / $units}] [expr {double([lindex $grid_y $y+1]) / $units}] \
        $percent $direction [join $shares ", "]]
}

# Clear the gcells under the macros, which the router counts as full, so that the colours show the channels
foreach cell [dict keys $covered] {
    lassign [split $cell ,] x y
    foreach name {M2 M3 M4 M5 M6 M7} {
        $grid setUsage [$tech findLayer $name] $x $y 0
    }
}

# Drop the supply straps, which would hide the heat map
foreach net {VDD VSS} {
    foreach strap [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $strap
    }
}

# Draw the heat map over the whole die. The heat map fills only once the picture tool has made its
# offscreen view, so a first small picture is drawn and thrown away.
set scratch [file rootname $env(PICTURE)]_scratch.png
save_image -resolution 20 $scratch
file delete $scratch
gui::set_heatmap Routing DisplayMin 1
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution $env(PICTURE_RESOLUTION) -display_option {{Heat Maps/Routing Congestion} true} $env(PICTURE)
puts "congestion picture: wrote $env(PICTURE)"

# Fail on any overflow, after the picture that shows it
if {$overflow > 0} {
    puts "congestion picture: $overflow gcell edges overflow"
    exit 1
}
