# Netlist for the scan checks

# Load the stage that the make rule names
source flow/common.tcl
load_stage $env(SCAN_STAGE)

# Write it without taps and fill, which have no function
set netlist $build/scan/$env(SCAN_STAGE).v
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "scan_netlist: $env(SCAN_STAGE) written to $netlist"
