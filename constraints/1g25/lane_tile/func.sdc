# Lane tile, 1.25 GHz speed grade, mission mode

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift off in mission mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Kernel taps from the spine
set tap_inputs [get_ports {tap_valid tap_re[*] tap_im[*] tap_index[*] tap_point[*] tap_weight[*]}]
set_input_delay {*}$core -max 520 $tap_inputs
set_input_delay {*}$core -min 0 $tap_inputs
set_output_delay {*}$core -max 520 [get_ports tap_accept]
set_output_delay {*}$core -min 0 [get_ports tap_accept]

# Mask window
set window_inputs [get_ports {win_valid win_row[*] win_beat[*] win_data[*] win_last}]
set_input_delay {*}$core -max 520 $window_inputs
set_input_delay {*}$core -min 0 $window_inputs

# Results
set_input_delay {*}$core -max 520 [get_ports res_request]
set_input_delay {*}$core -min 0 [get_ports res_request]
set result_outputs [get_ports {res_full res_valid res_data[*] res_last}]
set_output_delay {*}$core -max 520 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Reset from a register in the top
set_input_delay {*}$core -max 520 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 520 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 520 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
