# Picture of a placed level

set design $env(DESIGN)
set build $env(BUILD_DIR)
set platform $env(FLOW_HOME)/platforms/asap7

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$design eq "aerial_engine"} {
    foreach sram [expr {[info exists ::env(SRAMS)] ? $::env(SRAMS) : {fakeram_256x128 fakeram_256x64}}] {
        read_lef $platform/lef/$sram.lef
    }
    read_lef [file join [file dirname $build] lane_tile lane_tile.lef]
}
read_def $build/6_detail_place.def

# Drop the supply straps, which would hide the cells, and keep the supply pins
foreach net {VDD VSS} {
    foreach strap [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $strap
    }
}

# Draw cells, macros and pins at 0.1 um a pixel, so that rows stay apart
set resolution 0.1
if {[info exists env(PICTURE_RESOLUTION)]} {
    set resolution $env(PICTURE_RESOLUTION)
}
set picture $build/reports/6_detail_place.png
if {[info exists env(PICTURE)]} {
    set picture $env(PICTURE)
}
save_image -resolution $resolution -display_option {Misc/Instances/Names true} $picture
