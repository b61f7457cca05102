# Harderwijk-PLC top level: targets of the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_sensor"
modes = ["func"]
period_ns = 19.852
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pb_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput scales with LANES: each lane pair carries one cell per 17 cycles
# per slice, so the unit offers 4 * 1000 / 17 = 235.3 cells per 1000 cycles per lane.
[[goal]]
figure = "cells_per_kcycle_per_lane"
value = "bench_cells_per_kcycle / bench_lanes"
min = 230

# Outline fixed at RTL freeze: four slice bands of 42,840 um2 and an assembler band of 32,120 um2, each sized
# for 62% utilization, plus 10.26 um channels and the edge strips, give a die of 468.0 x 525.4 um.
[[goal]]
figure = "die_area_um2"
max = 246000
