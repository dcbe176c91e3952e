# Metal-only edits

# Find an instance pin, or stop
proc find_pin {reference} {
    set split [string last / $reference]
    set inst [$::block findInst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $reference"
    }
    return $iterm
}

# Return the net on a pin, and with -create give an open output a new one
set touched {}
set used {}
proc pin_net {reference {option {}}} {
    set iterm [find_pin $reference]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        return $net
    }
    if {$option ne "-create" || ![$iterm isOutputSignal]} {
        error "metal_eco: $reference has no net"
    }
    set net [odb::dbNet_create $::block [$::block makeNewNetName]]
    $iterm connect $net
    dict set ::touched [$net getName] 1
    dict set ::used [[$iterm getInst] getName] 1
    note "new net [$net getName] on $reference"
    return $net
}

# List the input pins on a net
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# Move an input pin onto a net
proc connect {reference net} {
    set iterm [find_pin $reference]
    if {![$iterm isInputSignal]} {
        error "metal_eco: $reference is no input"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        error "metal_eco: $reference is already on [$net getName]"
    }

    # Spare cells and tie nets are held from repair: lift that for the edit alone
    set objects [list [$iterm getInst] $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]]
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $objects hold $held {
        $object setDoNotTouch $hold
    }
    dict set ::touched [$net getName] 1
    dict set ::used [[$iterm getInst] getName] 1
    note "moved $reference from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Move every input on a net onto another
proc move_loads {from to} {
    set pins [loads $from]
    if {![llength $pins]} {
        error "metal_eco: [$from getName] has no loads"
    }
    foreach pin $pins {
        connect $pin $to
    }
}

# Stop unless a pin is on the net given
proc expect_net {reference net} {
    set found [[find_pin $reference] getNet]
    if {$found ne $net} {
        error "metal_eco: $reference is on [expr {$found eq "NULL" ? "no net" : [$found getName]}], not on [$net getName]"
    }
}

# Route a net within a layer range of its own
set layer_ranges {}
proc route_layers {net bottom top} {
    dict set ::layer_ranges [$net getName] [list $bottom $top]
    note "[$net getName] routes on $bottom to $top"
}

# Read the slow and fast corners, each as a scene of its own
proc define_corner_scenes {} {
    set scene_libraries {}
    foreach scene {SS FF} {
        foreach flavour {RVT LVT SLVT} {
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
                dict lappend scene_libraries $scene [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${scene}_nldm_$release.lib*]
            }
        }
        if {$::design eq "aerial_engine"} {
            foreach sram $::srams {
                dict lappend scene_libraries $scene $::platform/lib/NLDM/$sram.lib
            }
            dict lappend scene_libraries $scene $::tile_build/lane_tile_[string tolower $scene].lib
        }
    }
    foreach library [dict get $scene_libraries FF] {
        if {![string match *fakeram* $library]} {
            read_liberty $library
        }
    }
    foreach scene {SS FF} {
        define_scene $scene -liberty [dict get $scene_libraries $scene]
    }
}
