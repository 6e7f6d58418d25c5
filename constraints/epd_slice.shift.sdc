# epd_slice scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan mode and shift enable are both held at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Other ports
# The -max budgets are the top's share of the shift cycle as flat timing of
# both routed levels measured it at the slow corner (scripts/port_budget.tcl
# on the layouts of run r9, FLAT_MODE=shift), plus 0.2 ns, rounded up to
# 0.1 ns: 3.79 ns for the registered inputs, 1.46 ns for the registered
# outputs, 17.18 ns for line_start and 17.01 ns for the drive codes.
set registered_inputs [get_ports {frame_start row_read row_arm row_mask[*] force_arm wave_length[*]
  wave_valid wave_index[*] wave_data[*] load_valid load_bank[*] load_addr[*] load_data[*]
  fill_start fill_gray[*]}]
set registered_outputs [get_ports {fill_busy line_taken line_early frame_early active}]
set panel_outputs [get_ports {drive[*] drive_valid}]
set_input_delay {*}$outside -max 4.0 $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max 1.7 $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs
set_input_delay {*}$outside -max 17.4 [get_ports line_start]
set_input_delay {*}$outside -min 0.0 [get_ports line_start]
set_output_delay {*}$outside -max 17.3 $panel_outputs
set_output_delay {*}$outside -min 0.0 $panel_outputs

# Reset through the top's scan_mode bypass
# Flat timing gave the top's share to the slice pin as 4.78 ns in shift mode,
# so the budget is 5.0 ns. The top bounds the whole path from its rst_n port
# to every register at 10 ns; flat timing checks that bound across both levels.
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
