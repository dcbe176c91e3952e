tb/fakeram_256x128.sv
tb/fakeram_256x64.sv
tb/ICGx1_ASAP7_75t_R.sv
tests/four_state/four_state_tb.sv
