include = "signoff/fdeq.limits.toml"
design = "designs/fdeq.json"

[files]
synth = "build/fdeq/synth.v"
odb = "build/fdeq/final.odb"
gds = "build/fdeq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fdeq_lane"
lef = "build/fdeq_lane/fdeq_lane.lef"
gds = "build/fdeq_lane/final.gds"
lib = { slow = "build/fdeq_lane/fdeq_lane_ss.lib", typical = "build/fdeq_lane/fdeq_lane_tt.lib", fast = "build/fdeq_lane/fdeq_lane_ff.lib" }

# Ports that the specification gives no budget, as the SDC constrains them
# Clocks and static test controls: drivers alone
[[timing.port]]
name = "dsp_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_enable"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Resets enter through synchronizers, bounded by set_max_delay in the SDC
[[timing.port]]
name = "dsp_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode are static and get half a dsp period
[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Functional ports in shift mode are held by the tester and get its half-period budget
[[timing.port]]
name = "scan_clk"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "eq_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
[[timing.port]]
name = "dsp_clk"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_clk"
modes = ["shift"]
input_ns = [0.0, 5.0]

# Scan chains are stitched after placement, so the netlist's scan ports differ from the RTL's, which
# leaves them open
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"
