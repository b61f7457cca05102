include = "signoff/harderwijk.limits.toml"
design = "designs/harderwijk.json"
patience = 4

[files]
synth = "build/harderwijk/synth/harderwijk.v"
def = "build/harderwijk/final/harderwijk.def"
gds = "build/harderwijk/final/harderwijk_merged.gds"

# Ports that the locked limits leave out in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/harderwijk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harderwijk_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor_model.v"]

[[macro]]
name = "merge_slice"
lef = "build/merge_slice/views/merge_slice.lef"
gds = "build/merge_slice/final/merge_slice.gds"
lib = { slow = "build/merge_slice/views/merge_slice_ss.lib", typical = "build/merge_slice/views/merge_slice_tt.lib", fast = "build/merge_slice/views/merge_slice_ff.lib" }

[[macro]]
name = "assembler"
lef = "build/assembler/views/assembler.lef"
gds = "build/assembler/final/assembler.gds"
lib = { slow = "build/assembler/views/assembler_ss.lib", typical = "build/assembler/views/assembler_tt.lib", fast = "build/assembler/views/assembler_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_flag", "u_register_port.ack_flag", "u_register_port.idle"]
reason = "the register port's four-phase handshake flags cross between clk_reg and clk_core through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_sync_n"]
reason = "the core reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.meta", "u_reg_reset.rst_sync_n"]
reason = "the register port's reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata"]
to = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata"]
reason = "the request's write, address and data are held in clk_reg flops from before request_flag rises until the core acknowledges, and the core takes them when the synchronized flag rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "the read data are held in clk_core flops from before ack_flag rises until the next request, and the port takes them when the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_register_port.held_wdata"]
to = ["scan_out"]
reason = "scan chain 1 ends on held_wdata[30] in the stitching by location of run 30, and nothing outside captures scan_out in the functional mode; an entry must match a crossing, so it follows the stitching"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"
