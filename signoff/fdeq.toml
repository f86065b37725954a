include = ["signoff/fdeq.limits.toml", "signoff/fdeq.bumps.toml"]
design = "designs/fdeq.json"
# The flat top is about ten times the lane, so its tools get four times their time-outs
patience = 4

# The database under judgement: the final one, or an earlier stage's for the logic checks while the
# layout is unfinished (-D stage=3_place)
[vars]
stage = "final"

[files]
synth = "build/fdeq/synth.v"
odb = "build/fdeq/$stage.odb"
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

# scan_clk and scan_in are static in functional mode
[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Static here; a short budget leaves room for the shift mode's hold padding at the pins
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan_out toggles with its chain's last flop in this mode and carries nothing the chip uses, so the
# SDC does not time it here: a driver alone
[[timing.port]]
name = "scan_out*"
modes = ["func"]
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
# leaves them open. A lane's scan_in is driven by a lockup latch of the top's chain in the layout and by
# the top's port in the RTL. With scan_enable at 0 it reaches only the deselected SI pin of the lane's
# first scan flop, and the lane's own run proves the lane, so the comparison holds it at 0.
[[inserted]]
hold = { scan_enable = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at every hop of a scan chain between clock trees (cfg to dsp, top to lane)"

# Crossings between cfg_clk and dsp_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_control.handover_ack", "u_control.handover_busy", "u_control.status_busy", "u_control.status_lanes_gated", "u_control.status_last_good_valid", "u_control.status_snapshot_valid", "u_control.status_start_valid", "u_control.status_working_valid", "u_registers.handover_req"]
reason = "request and acknowledge of the register handover, and the status levels that the register block reads, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_clock_reset.u_dsp_seen_sync.meta_n", "u_clock_reset.u_dsp_seen_sync.rst_out_n", "u_clock_reset.u_dsp_sync.meta_n", "u_clock_reset.u_dsp_sync.rst_out_n"]
reason = "the dsp reset pin enters its reset synchronizers on dsp_clk and, for the register block, on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_sync.meta_n", "u_clock_reset.u_cfg_sync.rst_out_n"]
reason = "the cfg reset pin enters its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.dsp_in_reset_cfg"]
reason = "the dsp reset as the cfg side sees it, out of its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.handover_rdata", "u_control.handover_refused"]
to = ["u_registers.reg_rdata", "u_registers.command_refused"]
reason = "read data and the refusal flag are held by the dsp side until the register block has seen the synchronized acknowledge, and taken on it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.handover_tap_data", "u_registers.handover_tap_addr", "u_registers.handover_write", "u_registers.handover_wdata", "u_registers.handover_index"]
reason = "request words are held by the register block until the acknowledge, and the dsp side takes them on the synchronized request"
