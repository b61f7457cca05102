# Assembler partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.thermal_sensor = 1.05

[[timing.clock]]
name = "clk_sensor"
modes = ["func"]
period_ns = 19.852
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
