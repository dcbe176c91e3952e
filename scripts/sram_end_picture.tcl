# Picture of the routed top's SRAM end

set build $env(BUILD_DIR)
set platform $env(FLOW_HOME)/platforms/asap7

# Read the views and the routed top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $env(SRAMS) {
    read_lef $platform/lef/$sram.lef
}
read_lef $env(TILE_LEF)
read_def $build/final.def
set block [ord::get_db_block]

# Drop the supply straps and the top's supply pins over them, which would hide the signal wires in the channels
foreach net {VDD VSS} {
    foreach strap [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $strap
    }
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# Draw the SRAM end over the full height of the die
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [list 0 0 $env(PICTURE_WIDTH) [expr {double([$die yMax]) / $units}]]
save_image -resolution $env(PICTURE_RESOLUTION) -area $area -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M1 false} $env(PICTURE)
puts "sram end picture: wrote $env(PICTURE) over $area um"
