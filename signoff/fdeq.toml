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
lef = "build/fdeq_lane/views/fdeq_lane.lef"
gds = "build/fdeq_lane/final.gds"
lib = { slow = "build/fdeq_lane/views/fdeq_lane_SS.lib", typical = "build/fdeq_lane/views/fdeq_lane_TT.lib", fast = "build/fdeq_lane/views/fdeq_lane_FF.lib" }
