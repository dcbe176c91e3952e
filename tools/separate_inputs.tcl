# Gate inputs timed one by one

# The layout tool times the inputs of a gate that switch within one window as switching together, and the
# sign-off timer does not. Timing them one by one shows how much of a difference between the two that accounts for.
set_joint_inputs 0
