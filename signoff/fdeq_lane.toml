include = "signoff/fdeq_lane.limits.toml"
design = "designs/fdeq_lane.json"

[files]
synth = "build/fdeq_lane/synth.v"
odb = "build/fdeq_lane/final.odb"
gds = "build/fdeq_lane/final.gds"

# Lane port budgets, derived from the boundary paths in the comments of
# constraints/fdeq_lane.func.sdc (lane to its SRAMs and back, top to lane)
[[timing.port]]
name = "held_rdata*"
input_ns = [0.12, 0.26]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "acc_rdata*"
input_ns = [0.12, 0.26]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "held_*"
output_ns = [-0.06, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "acc_*"
output_ns = [-0.06, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The top's lockup latch in front of a lane scan input changes it only from the falling edge on
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.5, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/fdeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_lane.shift.sdc"]

# The lane's SRAMs sit at the top, where the bench that tests the lane in place instantiates them
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Scan chains are stitched after placement, so the netlist's scan ports differ from the RTL's, which
# leaves them open
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

# Inputs that the lane leaves unread
[[allow]]
what = "unread_input"
names = ["err_in_tag[0]", "err_in_tag[1]", "err_in_tag[2]"]
reason = "only sampled error blocks reach the lane, and their tags are multiples of 8"

[[allow]]
what = "unread_input"
names = ["bin_in_tag[7]"]
reason = "the input tag selects a held-input slot by its bits 6 to 3 at 64 bins, and bit 7 selects nothing"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no clock gate or clock mux, so test_mode has no load; the port stays for the top's wiring of every lane"
