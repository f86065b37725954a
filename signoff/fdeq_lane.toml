include = "signoff/fdeq_lane.limits.toml"
design = "designs/fdeq_lane.json"

[files]
synth = "build/fdeq_lane/synth.v"
odb = "build/fdeq_lane/final.odb"
gds = "build/fdeq_lane/final.gds"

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
