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

# Budgets
# The -max budgets are the top's share of the cycle as flat timing of both
# routed levels measured it at the slow corner (scripts/port_budget.tcl on the
# layouts of run r9), plus 0.2 ns, rounded up to 0.1 ns. The worst shares were
# 3.79 ns for the registered inputs, 1.46 ns for the registered outputs,
# 4.93 ns for rst_n, 7.68 ns for line_start and 7.51 ns for the drive codes.
# Hold budgets stay at zero: every boundary path held at least 0.082 ns in
# flat timing at the fast corner.

# Top registers on both sides
set_input_delay {*}$outside -max 4.0 $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max 1.7 $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# Reset from the top reset register and its scan bypass mux
set_input_delay {*}$outside -max 5.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Panel strobe and drive codes
set_input_delay {*}$outside -max 7.9 [get_ports line_start]
set_input_delay {*}$outside -min 0.0 [get_ports line_start]
set_output_delay {*}$outside -max 7.8 $panel_outputs
set_output_delay {*}$outside -min 0.0 $panel_outputs

# Scan ports, left free so that the flow also repairs shift paths
# The inputs take the registered inputs' budget, since the top drives them from its own chains.
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
