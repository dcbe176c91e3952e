# Metal revision 3

# Take bit 0 from its high tie
set low [pin_net {u_apb_registers.g_metal\[0\].u_tie.u_low/L}]
move_loads $low [pin_net {u_apb_registers.g_metal\[0\].u_tie.u_high/H} -create]

# Take bit 1 from its low tie through a spare inverter of the APB registers' group
set low [pin_net {u_apb_registers.g_metal\[1\].u_tie.u_low/L}]
expect_net u_spare_apb.u_inverter_0/A [pin_net u_spare_apb.u_tie/L]
move_loads $low [pin_net u_spare_apb.u_inverter_0/Y -create]
connect u_spare_apb.u_inverter_0/A $low
