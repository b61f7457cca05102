# Assembler, scan shift mode

source /opt/signoff/sdc.tcl

# In shift mode the top bypasses the divider, so clk_sensor carries clk_core itself.
create_clock -name clk_core -period 10000 [get_ports {clk_core clk_sensor}]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# Hold test_mode and scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every data port
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# The sensor keeps its 200 ps hold in shift mode too, so the top launches ts_enable and ts_start as in the functional mode.
set_input_delay {*}$core -min 300 [get_ports {ts_enable ts_start}]
