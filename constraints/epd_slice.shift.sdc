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

# Other ports, a quarter of the shift period on the top side
set other_inputs [get_ports {rst_n line_start frame_start row_read row_arm row_mask[*] force_arm
  wave_length[*] wave_valid wave_index[*] wave_data[*] load_valid load_bank[*] load_addr[*]
  load_data[*] fill_start fill_gray[*]}]
set other_outputs [get_ports {fill_busy drive[*] drive_valid line_taken line_early frame_early active}]
set_input_delay {*}$outside -max 10.0 $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max 10.0 $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs
