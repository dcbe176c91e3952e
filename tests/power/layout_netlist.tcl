# Netlist of a layout with macros

set platform $env(FLOW_HOME)/platforms/asap7

# Read the cells, the macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)

# Write it without taps and fill
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)
puts "layout-netlist: wrote $env(NETLIST)"
