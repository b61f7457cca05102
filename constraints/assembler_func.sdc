# Assembler, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 709 [get_ports clk_core]

# Define the sensor clock on its port: the top divides clk_core by 28, so its rising edges fall on rising edges of clk_core.
create_clock -name clk_sensor -period 19852 [get_ports clk_sensor]

set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_sensor}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_sensor}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, and the sensor's figures are the same at every corner, so their cells
# take 10% instead of 5%.
set single_views [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */thermal_sensor}]
set_timing_derate -early 0.90 -cell_delay $single_views
set_timing_derate -late 1.10 -cell_delay $single_views

# Hold test_mode and scan_en low, so that every flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set sensor [at_mean_arrival clk_sensor]

# reset
set_input_delay {*}$core -max 425 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# register bus
set_input_delay {*}$core -max 425 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 425 [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# release links and loss events from the slices
set release_inputs [get_ports {rel_cell_valid[*] rel_hole[*] rel_flow[*] rel_seq[*] rel_word_valid[*] rel_data[*] loss_valid[*] loss_flow[*]}]
set_input_delay {*}$core -max 425 $release_inputs
set_input_delay {*}$core -min 0 $release_inputs
set_output_delay {*}$core -max 425 [get_ports {rel_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {rel_credit[*]}]

# egress streams
set_output_delay {*}$core -max 425 [get_ports {eg_data[*] eg_header[*] eg_valid[*] eg_last[*]}]
set_output_delay {*}$core -min 0 [get_ports {eg_data[*] eg_header[*] eg_valid[*] eg_last[*]}]

# eg_ready enables the egress register load, so it gets half a cycle inside the assembler.
set_input_delay {*}$core -max 355 [get_ports {eg_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {eg_ready[*]}]

# sensor pins
# The top launches ts_enable and ts_start so that they change at least 300 ps after the clk_sensor edge,
# which covers the sensor's 200 ps hold without buffers inside the halo.
set_input_delay {*}$sensor -max 11911 [get_ports {ts_enable ts_start}]
set_input_delay {*}$sensor -min 300 [get_ports {ts_enable ts_start}]
set_output_delay {*}$sensor -max 11911 [get_ports {ts_data[*] ts_done}]
set_output_delay {*}$sensor -min 0 [get_ports {ts_data[*] ts_done}]

# scan ports
# The chains carry no functional data, and scan_en is held 0 here, so in this mode scan_in and scan_out only have
# to stay short. Give them 100 ps in place of the 425 ps of the top's register budget: shift timing is closed
# against the shift clock in the shift mode.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
