include = ["signoff/replica.limits.toml", "signoff/replica.common.toml"]
design = "designs/replica.json"
related_clocks = [["bus_clk", "clk"]]

[files]
synth = "build/replica/synth.v"
def = "build/replica/final.def"
gds = "build/replica/final.gds"
