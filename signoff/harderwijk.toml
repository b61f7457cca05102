include = "signoff/harderwijk.limits.toml"
design = "designs/harderwijk.json"
patience = 4

[files]
synth = "build/harderwijk/synth/harderwijk.v"
def = "build/harderwijk/final/harderwijk.def"
gds = "build/harderwijk/final/harderwijk.gds"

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
from = ["reg_req"]
reason = "the register port's request is asynchronous to clk_core and passes a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"
