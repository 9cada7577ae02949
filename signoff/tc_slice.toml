include = "signoff/tc_slice.limits.toml"
design = "designs/tc_slice.json"

# CI points odb at the placed database with -D
[vars]
odb = "build/tc_slice/final.odb"

[files]
synth = "build/tc_slice/synth.v"
odb = "$odb"
gds = "build/tc_slice/final.gds"

# port budgets, as derived in Slice port budgets (Budgets)
# the lookup and return links run to the center region, about 300 um with detours
[[timing.port]]
name = "lk_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.23]
output_ns = [0.0, 0.19]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.23]
output_ns = [0.0, 0.19]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# fill data from the center register stage, about 410 um; the credit runs to the east end
[[timing.port]]
name = "fl_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the miss link, the control link, the reset and the test ports run to a far end of the block, about 650 um
[[timing.port]]
name = "ms_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the clock port's driver
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# scan shift: the top's 3.0 ns on every port and its longest wire to a slice pin
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/tc_slice.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tc_slice.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_slice.shift.sdc"]

# kit memories, simulated by the project's models because the kit's register file models have other ports
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the slot arrays, for the top's testbench that exercises the slice in place
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; scan_en and test_mode are low in functional operation"

# the miss link carries the entry field of the L2 request id, six bits by the interface
[[allow]]
what = "constant_output"
names = ["ms_entry[3]", "ms_entry[4]", "ms_entry[5]"]
reason = "the L2 request id holds a six-bit entry field (Interface, L2 port); with MSHR_ENTRIES = 8 its upper three bits are 0"

[power]
mode = "func"
workload = "test=workload"
# The requirements plan 3.0 mW for each 256x128 macro, above a bank's Liberty power at the workload.
# The figure is added to that power, so every bank is judged at more than 3.0 mW.
macro_mw.fakeram_256x128 = 3.0

# macro models
# Read data turns unknown half a cycle after it is captured, by a delay that Yosys drops, so the
# models run as written.
[[mutants.keep]]
module = "fakeram_256x128"
reason = "the model's read data window is set by a delay"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "the model's read data window is set by a delay"
