# Power grid

# Load the floorplan
source flow/common.tcl
load_stage 2_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Choose the strap pitch: dense in the tile, sparse at the top, where cells are few and the spine needs its tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$design eq "lane_tile"} {
    set pitch 5.4
    set m6_offset 0.513
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer($design)
} else {
    set pitch 10.8

    # Centre one M6 pair on the spine, which joins the spine's rails to the grid
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lane_tile"} {
            lappend north [[$inst getBBox] yMin]
            lappend south [[$inst getBBox] yMax]
        }
    }
    set north [tcl::mathfunc::max {*}$north]
    set south [tcl::mathfunc::min {*}$south]
    set spine_middle [expr {($north + $south) / 2.0 / $dbu}]
    set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set m6_offset [expr {fmod($spine_middle - $core_bottom - 0.288 - 0.096 / 2, $pitch)}]
    define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$design eq "aerial_engine"} {
    # Add straps down to the tiles, and the mesh over the die. The mesh has the M7 straps' pitch, since the
    # SRAMs at the west end draw about four times the die's mean density: at twice this pitch the M7 straps
    # between M8 crossings and the M8 and M9 straps over the SRAMs dropped 2.6% of the supply (run R1).
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.7
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

    # Space the V6, V7 and V8 cuts out, since at pdngen's own pitch they break the deck's cut spacing
    # and the GDS wires check
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Join the tiles' M6 pins to the M7 straps
    define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lane_tile -halo {0 0 0 0}
    add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

    # Cross the SRAMs' M4 pins with M5 straps, joined up to the M6 straps
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams \
        -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}
pdngen

# Check the supplies, and report findings
report_findings power_grid [check_supplies power_grid 0]
save_stage 3_power_grid
