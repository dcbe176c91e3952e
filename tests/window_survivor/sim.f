tb/fakeram_256x128.sv
tb/fakeram_256x64.sv
tb/ICGx1_ASAP7_75t_R.sv
tb/aerial_engine_tb.sv
tests/window_survivor/window_beats.sv
