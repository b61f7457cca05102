# Merge slice, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their cells take 10% instead of 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Hold test_mode and scan_en low, so that every flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]

# plane A lanes
set_input_delay {*}$core -max 320 [get_ports {pa_data[*] pa_valid[*] pa_start[*]}]
set_input_delay {*}$core -min 0 [get_ports {pa_data[*] pa_valid[*] pa_start[*]}]
set_output_delay {*}$core -max 320 [get_ports {pa_credit[*] pa_link[*]}]
set_output_delay {*}$core -min 0 [get_ports {pa_credit[*] pa_link[*]}]

# plane B lanes
set_input_delay {*}$core -max 390 [get_ports {pb_data[*] pb_valid[*] pb_start[*]}]
set_input_delay {*}$core -min 0 [get_ports {pb_data[*] pb_valid[*] pb_start[*]}]
set_output_delay {*}$core -max 390 [get_ports {pb_credit[*] pb_link[*]}]
set_output_delay {*}$core -min 0 [get_ports {pb_credit[*] pb_link[*]}]

# reset, slice number and time base
set top_inputs [get_ports {rst_n slice_id[*] time_now[*]}]
set_input_delay {*}$core -max 425 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# register bus
set_input_delay {*}$core -max 425 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 425 [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# release link and loss events
set release_outputs [get_ports {rel_cell_valid rel_hole rel_flow[*] rel_seq[*] rel_word_valid rel_data[*] loss_valid loss_flow[*]}]
set_output_delay {*}$core -max 425 $release_outputs
set_output_delay {*}$core -min 0 $release_outputs
set_input_delay {*}$core -max 425 [get_ports rel_credit]
set_input_delay {*}$core -min 0 [get_ports rel_credit]

# scan ports
# The chains carry no functional data, and scan_en is held 0 here, so in this mode scan_in and scan_out only have
# to stay short. Give them 100 ps in place of the 425 ps of the top's register budget: shift timing is closed
# against the shift clock in the shift mode.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
