# Metal revision 1: STATUS bit 3 OUTPUT_HELD

# Find the ready input's buffer from the port, and the valid register by name
set ready_port [$block findNet m_axis_tready]
set ready_buffer [lindex [loads $ready_port] 0]
if {[llength [loads $ready_port]] != 1} {
    error "metal_eco: m_axis_tready has [llength [loads $ready_port]] loads, not its buffer alone"
}
set ready [pin_net [string map {/A /Y} $ready_buffer]]
set valid_n [pin_net {u_output_fifo.m_axis_tvalid$_DFFE_PP_/QN}]
note "ready after [$ready getName] from $ready_buffer, inverted valid on [$valid_n getName]"

# Sample the held beat in the output FIFO group: NOR of the inverted valid and the buffered ready
set group {g_spare\[20\].u_spare}
set tie [pin_net $group.u_tie/L]
expect_net $group.u_nor_0/A $tie
expect_net $group.u_flop_0/D $tie
connect $group.u_nor_0/A $valid_n
connect $group.u_nor_0/B $ready

# Delay the sample into its flop through the group's buffers and two inverter pairs
# The ready input counts from the mean clock arrival, and this flop is clocked about 55 ps later, so hold
# missed by 39 ps at SS and 30 ps at FF straight from the gate.
set sample [pin_net $group.u_nor_0/Y -create]
foreach stage {u_buffer_0 u_buffer_1 u_inverter_0 u_inverter_1 u_inverter_2 u_inverter_3} {
    expect_net $group.$stage/A $tie
    connect $group.$stage/A $sample
    set sample [pin_net $group.$stage/Y -create]
}
connect $group.u_flop_0/D $sample

# Register the sample again in the spine group halfway to the APB registers, through two groups' buffers
# Each stage spans about 60 to 110 um. One stretch from the output FIFO group to the APB group took 722 to
# 772 ps at SS against the 800 ps bound from clk to pclk, which leaves 752 ps after setup.
proc repeat_through {net stages} {
    foreach stage $stages {
        set buffer "g_spare\\\[$stage\\\].u_spare.u_buffer_0"
        expect_net $buffer/A [pin_net "g_spare\\\[$stage\\\].u_spare.u_tie/L"]
        connect $buffer/A $net
        set net [pin_net $buffer/Y -create]
    }
    return $net
}
set spine {g_spare\[15\].u_spare}
expect_net $spine.u_flop_0/D [pin_net $spine.u_tie/L]
connect $spine.u_flop_0/D [repeat_through [pin_net $group.u_flop_0/QN] {19 17}]
dict set reported_paths spine [list $group.u_flop_0/CLK $spine.u_flop_0/D "800 ps clock period"]

# Cross to the APB group through three more groups' buffers, and synchronise to pclk in its two flops
set apb_tie [pin_net u_spare_apb.u_tie/L]
expect_net u_spare_apb.u_flop_0/D $apb_tie
expect_net u_spare_apb.u_flop_1/D $apb_tie
connect u_spare_apb.u_flop_0/D [repeat_through [pin_net $spine.u_flop_0/QN] {13 4 11}]
connect u_spare_apb.u_flop_1/D [pin_net u_spare_apb.u_flop_0/QN]
dict set reported_paths crossing [list $spine.u_flop_0/CLK u_spare_apb.u_flop_0/D "800 ps maximum delay"]

# Read the synchronised bit into read data bit 3 for STATUS, through the APB group's AO22
# The read value's bit 3 goes into the data register's hold mux. The STATUS decode is the net that selects
# status bits 0 to 2; its neighbour _08553_ is REVISION's decode and selects the metal revision bits.
set read_bit [pin_net {_16607_/A2}]
set status_select [$block findNet _08551_]
expect_net {_16607_/Y} [$block findNet _08644_]
expect_net {u_apb_registers.apb_prdata\[3\]$_DFFE_PP_/D} [$block findNet _08644_]
connect u_spare_apb.u_ao22/A1 $status_select
connect u_spare_apb.u_ao22/A2 [pin_net u_spare_apb.u_flop_1/QN]
connect u_spare_apb.u_ao22/B1 $read_bit
connect u_spare_apb.u_ao22/B2 $read_bit
connect {_16607_/A2} [pin_net u_spare_apb.u_ao22/Y -create]

# Take metal revision bit 0 from its high tie
set low [pin_net {u_apb_registers.g_metal\[0\].u_tie.u_low/L}]
move_loads $low [pin_net {u_apb_registers.g_metal\[0\].u_tie.u_high/H} -create]
