# epd_slice functional mode

# Clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set registered_inputs [get_ports {frame_start row_read row_arm row_mask[*] force_arm wave_length[*]
  wave_valid wave_index[*] wave_data[*] load_valid load_bank[*] load_addr[*] load_data[*]
  fill_start fill_gray[*]}]
set registered_outputs [get_ports {fill_busy line_taken line_early frame_early active}]
set panel_outputs [get_ports {drive[*] drive_valid}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Scan mode is static and 0 in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# The abstract views are written without a driving cell, because write_timing_model
# would fold the driver into every arc of the slice.
if {![info exists ::env(EPD_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Top registers on both sides
set_input_delay {*}$outside -max 3.0 $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max 3.0 $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# Reset from the top reset register and its scan bypass mux
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Panel strobe and drive codes
set_input_delay {*}$outside -max 7.7 [get_ports line_start]
set_input_delay {*}$outside -min 0.0 [get_ports line_start]
set_output_delay {*}$outside -max 7.7 $panel_outputs
set_output_delay {*}$outside -min 0.0 $panel_outputs

# Scan ports, left free so that the flow also repairs shift paths
set_input_delay {*}$outside -max 3.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
