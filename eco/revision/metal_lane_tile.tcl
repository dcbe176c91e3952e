# Register magnitude.step[5] cloned into spare group 4

# The register's two loads beside the group move to the clone, and its three loads across the tile stay
set register {magnitude.step\[5\]$_DFF_P_}
set group {g_spare\[4\].u_spare}
set moved_loads {rebuffer472/A _42250_/C1}

# Take the register's data into the group's first flip-flop, off the group's tie
set tie [pin_net $group.u_tie/L]
expect_net $group.u_flop_0/D $tie
connect $group.u_flop_0/D [pin_net $register/D]

# Buffer the clone's output through the group's first buffer, whose input leaves the tie too
expect_net $group.u_buffer_0/A $tie
connect $group.u_buffer_0/A [pin_net $group.u_flop_0/QN]

# Drive the moved loads from the buffer
set output [pin_net $register/QN]
set buffered [pin_net $group.u_buffer_0/Y -create]
foreach load $moved_loads {
    expect_net $load $output
    connect $load $buffered
}
