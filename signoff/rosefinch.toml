include = ["signoff/rosefinch.limits.toml", "signoff/rosefinch.common.toml"]
design = "design.json"

[files]
synth = "build/rosefinch/synth.v"
def = "build/rosefinch/final.def"
gds = "build/rosefinch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rosefinch.sdc"]

[[mode]]
name = "resync"
sdc = ["constraints/rosefinch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosefinch.sdc"]
