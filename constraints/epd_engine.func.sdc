# epd_engine functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set panel_inputs [get_ports {panel_line_start panel_frame_start}]
set panel_outputs [get_ports {panel_drive[*] panel_valid[*]}]
set host_inputs [get_ports {host_data[*] host_valid host_last host_layer}]
set host_outputs [get_ports host_ready]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set resets [get_ports {rst_n apb_presetn}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

# Test controls
# scan_mode is static and 0 in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional operation, so the capture path through every scan flop's D input is timed.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The hand-off views are written without driving cells, because write_timing_model
# would fold the driver into every arc of the top.
if {![info exists ::env(EPD_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $panel_inputs
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $host_inputs
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {apb_pclk apb_presetn}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $apb_inputs
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n scan_mode scan_en scan_in[*]}]
}
set_load 0.050 $panel_outputs
set_load 0.020 $host_outputs
set_load 0.020 $apb_outputs
set_load 0.020 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk: panel strobes and drive codes
set_input_delay {*}$clk_outside -max 6.5 $panel_inputs
set_input_delay {*}$clk_outside -min 0.0 $panel_inputs
set_output_delay {*}$clk_outside -max 6.5 $panel_outputs
set_output_delay {*}$clk_outside -min 0.0 $panel_outputs

# clk: host pixel stream
set_input_delay {*}$clk_outside -max 4.5 $host_inputs
set_input_delay {*}$clk_outside -min 0.0 $host_inputs
set_output_delay {*}$clk_outside -max 4.5 $host_outputs
set_output_delay {*}$clk_outside -min 0.0 $host_outputs

# clk: scan chains of the slices and of the top's clk registers
set_input_delay {*}$clk_outside -max 3.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# pclk: APB slave and interrupt
set_input_delay {*}$pclk_outside -max 20.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 20.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# pclk: scan chain of the top's pclk registers
set_input_delay {*}$pclk_outside -max 12.0 [get_ports {scan_in[10]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$pclk_outside -max 12.0 [get_ports {scan_out[10]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[10]}]

# Asynchronous resets
# Each reset gets a zero delay on its own clock only so that every path from it has a start clock. The bounds below replace the budget.
# The delay counts from the port itself, with no -reference_pin, since the bound below is from the port:
# a reference pin would add its clock latency (about 4 ns) to every reset path that the bound times.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports apb_presetn]
# rst_n and apb_presetn are asserted at any time and reach only reset synchronizers, so they get a bound instead of a budget.
set_max_delay 10.0 -ignore_clock_latency -from $resets
# The synchronizers take care of release, so no hold check applies from the reset pins.
set_false_path -hold -from $resets

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing passes a synchronizer or a handshake, and one clk period bounds its skew.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from pclk to clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
