# Harderwijk-PLC top, scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
# test_mode selects clk_core at the sensor clock mux, so the sensor domain shifts on clk_core and needs no clock of its own.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode and scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# every other data port
set core_inputs [get_ports {pa_data[*] pa_valid[*] pa_start[*] pb_data[*] pb_valid[*] pb_start[*] eg_ready[*] scan_in[*] test_mode scan_en}]
set core_outputs [get_ports {pa_credit[*] pa_link[*] pb_credit[*] pb_link[*] eg_data[*] eg_header[*] eg_valid[*] eg_last[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# functional captures between the clocks
# scan_en is held 1 in this mode, so every scan flop takes its scan input and no functional input is captured.
# The register port's functional crossings between clk_reg and clk_core are therefore no shift paths, and with
# clk_core's tree some 700 ps later than clk_reg's, their hold from clk_reg is not timed here. The scan links
# between the two clocks are.
set functional_inputs [get_pins -quiet -of_objects [get_cells -quiet *] -filter "name == D"]
if {[llength $functional_inputs]} {
    set_false_path -hold -from [all_registers -clock clk_reg -clock_pins] -to $functional_inputs
}

# scan outputs
# The tester strobes scan_out late in each 10 ns shift cycle. The chain that holds the register port's clk_reg
# flops ends on one of them, whose tree is some 700 ps ahead of clk_core's, so every scan_out counts its hold
# from clk_reg's mean arrival, the earlier of the two, and its setup from clk_core's.
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$register -min 0 -add_delay [get_ports {scan_out[*]}]

# asynchronous resets
# rst_core_n and rst_reg_n assert at any time and are released through their own synchronizers. Bound each to one
# shift period, so that an assertion reaches every flop of its synchronizer in the same cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
