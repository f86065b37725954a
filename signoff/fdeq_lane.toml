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
