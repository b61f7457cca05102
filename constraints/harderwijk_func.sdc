# Harderwijk-PLC top, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 709 [get_ports clk_core]

# Define the sensor clock on the clock mux output, after the divider flop, because the tree builder fails on a
# generated clock at a divider's own output. Name the mux cell (flat in the layout, hierarchical in synthesis): the
# driver of the assembler's clk_sensor net is a clock buffer once the tree is built, and a clock defined there
# leaves out the sensor controller's flops.
set sensor_clock_pin [get_pins -quiet {u_sensor_clock.u_bypass.u_and_or/Y}]
if {[llength $sensor_clock_pin] == 0} {
    set sensor_clock_pin [get_pins u_sensor_clock/u_bypass/u_and_or/Y]
}
create_generated_clock -name clk_sensor -source [get_ports clk_core] -divide_by 28 $sensor_clock_pin

# register port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_sensor clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_sensor clk_reg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode and scan_en low, so that clk_sensor comes from the divider and every flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# plane A lanes
set_input_delay {*}$core -max 285 [get_ports {pa_data[*] pa_valid[*] pa_start[*]}]
set_input_delay {*}$core -min 0 [get_ports {pa_data[*] pa_valid[*] pa_start[*]}]
set_output_delay {*}$core -max 285 [get_ports {pa_credit[*] pa_link[*]}]
set_output_delay {*}$core -min 0 [get_ports {pa_credit[*] pa_link[*]}]

# plane B lanes
set_input_delay {*}$core -max 355 [get_ports {pb_data[*] pb_valid[*] pb_start[*]}]
set_input_delay {*}$core -min 0 [get_ports {pb_data[*] pb_valid[*] pb_start[*]}]
set_output_delay {*}$core -max 355 [get_ports {pb_credit[*] pb_link[*]}]
set_output_delay {*}$core -min 0 [get_ports {pb_credit[*] pb_link[*]}]

# egress streams
set_input_delay {*}$core -max 320 [get_ports {eg_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {eg_ready[*]}]
set_output_delay {*}$core -max 320 [get_ports {eg_data[*] eg_header[*] eg_valid[*] eg_last[*]}]
set_output_delay {*}$core -min 0 [get_ports {eg_data[*] eg_header[*] eg_valid[*] eg_last[*]}]

# scan ports
# Nothing outside captures scan_out in this mode, so it keeps 100 ps outside, as the partitions' scan ports do, and
# a chain may end on a top register anywhere in the south strip. The shift mode times the chains.
set_input_delay {*}$core -max 320 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The chain of the sensor controller's flops ends on a scan_out port. In this mode nothing captures scan_out, and
# in shift mode clk_sensor is clk_core, so its path from the divided clock to the port is not timed here.
set_false_path -from [get_clocks clk_sensor] -to [get_ports {scan_out[*]}]

# scan chains
# scan_en is held 0 in this mode, so no flop takes its scan input, and what the chains carry from a partition's
# scan_out, or to its scan_in, is never captured. The partitions give these ports 100 ps each in this mode,
# which leaves no top wire a budget, so the links are not timed here. The top's own links hop between the south
# strip, the channels and the north strip, up to 500 um, so their setup is not timed here either. Their hold stays
# timed, so that the layout repairs it for the shift mode, which times every link. The bench asserts scan_en low
# in every functional run.
set_false_path -through [get_pins {u_slice*/scan_out[*] u_assembler/scan_out[*]}] -to [get_clocks clk_core]
set_false_path -through [get_pins {u_slice*/scan_in[*] u_assembler/scan_in[*]}]
set register_flops [lmap cell [all_registers -clock clk_reg -cells] {get_full_name $cell}]
set core_scan_inputs {}
set register_scan_inputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet *] -filter "name == SI"] {
    if {[get_full_name [get_cells -of_objects $pin]] in $register_flops} {
        lappend register_scan_inputs $pin
    } else {
        lappend core_scan_inputs $pin
    }
}
if {[llength $core_scan_inputs]} {
    set_false_path -setup -to $core_scan_inputs
}

# A link into the register port's clk_reg flops crosses from clk_core, and a crossing keeps a bound. Bound it by
# the shift period, at which it is used, in place of the core period below.
if {[llength $register_scan_inputs]} {
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to $register_scan_inputs
}

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# register port crossings
# request_flag and the core's acknowledge cross through two-flop synchronizers. The request's write, address and
# data stay in clk_reg flops from before request_flag rises until the core acknowledges, and the read data stay in
# clk_core flops from before the acknowledge rises until the next request, so each side samples them two edges or
# more after the flag that announces them. One core period bounds every crossing path, flags and held words alike.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# rst_core_n and rst_reg_n assert at any time and are released through their own synchronizers. Bound each to one
# period of the clock that it resets, so that an assertion reaches every flop of its synchronizer in the same cycle.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# sensor reset synchronizer
# Its reset flop is released by the same core reset stage, in the same cycle, as the sensor clock divider, and
# clk_sensor then stays low for 14 core cycles, so the release never comes near a sensor edge. The removal
# check against the divided clock's tree, which is some 400 ps later than the core flops', is not timed.
set sensor_reset_pins [get_pins -quiet -of_objects [get_cells -quiet {u_sensor_reset.*}] -filter "name == RESETN"]
if {[llength $sensor_reset_pins] == 0} {
    set sensor_reset_pins [get_pins u_sensor_reset/*/RESETN]
}
set_false_path -hold -to $sensor_reset_pins
