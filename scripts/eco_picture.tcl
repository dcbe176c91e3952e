# Picture of an ECO'd top: the added cells and their wires

set build $env(BUILD_DIR)
set platform $env(FLOW_HOME)/platforms/asap7

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
}
read_lef $env(TILE_LEF)
read_def $build/final.def
set block [ord::get_db_block]

# Keep the macros, the added cells and the rerouted wires, so that the ECO stands out
proc names_in {path} {
    set stream [open $path]
    set names {}
    foreach line [split [read $stream] \n] {
        if {$line ne "" && ![string match #* $line]} {
            dict set names [lindex [split $line " "] 0] 1
        }
    }
    close $stream
    return $names
}
set added [names_in $build/reports/eco_cells.txt]
set rerouted [names_in $build/reports/eco_nets.txt]
foreach name [dict keys $added] {
    if {[$block findInst $name] eq "NULL"} {
        error "eco picture: no instance $name"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach strap [$net getSWires] {
            odb::dbSWire_destroy $strap
        }
    } elseif {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![dict exists $added [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "eco picture: [dict size $added] added cells and [dict size $rerouted] rerouted nets drawn"

# Draw the whole top, and each area that the ECO worked in
save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE)
foreach {name area} $env(PICTURE_AREAS) {
    save_image -resolution 0.05 -area $area [file rootname $env(PICTURE)]_$name.png
}
