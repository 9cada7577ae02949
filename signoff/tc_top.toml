include = "signoff/tc_top.limits.toml"
design = "designs/tc_top.json"

# CI points odb at the placed database with -D
[vars]
odb = "build/tc_top/final.odb"

[files]
synth = "build/tc_top/synth.v"
odb = "$odb"
gds = "build/tc_top/final.gds"

# test ports in functional operation and BIST, where scan_en and test_mode are low; the tester
# drives and samples them only while it shifts, with the shift mode's 3.0 ns
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

# clocks and asynchronous resets
[[timing.port]]
name = "*clk"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/tc_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tc_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_top.shift.sdc"]

# kit memories, simulated by the project's models because the kit's register file models have other ports
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the hardened slice, from its own layout
[[macro]]
name = "tc_slice"
lef = "build/tc_slice/tc_slice.lef"
gds = "build/tc_slice/final.gds"
lib = { slow = "build/tc_slice/tc_slice_slow.lib", typical = "build/tc_slice/tc_slice_typical.lib", fast = "build/tc_slice/tc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; scan_en and test_mode are low in functional operation"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the control register takes its command from wdata[1:0] and no register has more bits; trans[0] only tells a sequential transfer from a nonsequential one, and both are handled alike"

# crossings between clk and fab_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs*cmd_req*"]
reason = "command request, synchronized by two clk flops in tc_bist_ctrl"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs*cmd_code*"]
reason = "command code, held while the request is high and read only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl*cmd_ack*", "u_bist_ctrl*core_busy*", "u_bist_ctrl*bist_done*", "fill_error*"]
reason = "acknowledge, busy, BIST done and fill error, each synchronized by two fab_clk flops in tc_ahb_regs"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl*bist_result*"]
reason = "BIST result, stable while BIST done is high and captured a fab cycle after the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through tc_reset_sync in each domain that they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

[power]
mode = "func"
workload = "test=workload"

# code that no input reaches
[[coverage.exclude]]
module = "tc_bist_ctrl"
text = ["end else if (req_sync) begin"]
reason = "tc_ahb_regs raises cmd_req only with exactly one command bit set, so the core never sees a request without one"

[[coverage.exclude]]
module = "tc_bist_ctrl"
text = ["default: state_next = IDLE;"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "tc_scoreboard"
text = ["end else if (refill) begin"]
reason = "slots_empty includes the staged register, so BIST, the only state that holds the read issue low, never starts with a quad staged"

# macro models
# Read data turns unknown half a cycle after it is captured, by a delay that Yosys drops, so the
# models run as written.
[[mutants.keep]]
module = "fakeram_256x128"
reason = "the model's read data window is set by a delay"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "the model's read data window is set by a delay"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "the model's read data window is set by a delay"
