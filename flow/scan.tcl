# Scan flops

# Load the stage before, and the constraints
source flow/common.tcl
load_stage 3_power_grid
set findings [lmap line [load_constraints constraints/$design/func.sdc] {string cat "constraints: $line"}]

# Find the shift enable
set db [ord::get_db]
set block [ord::get_db_block]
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
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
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
global_connect

# Check the constraints, and report findings
lappend findings {*}[check_constraints scan]
report_findings scan $findings
save_stage 4_scan
