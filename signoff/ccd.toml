include = ["signoff/ccd.limits.toml", "signoff/ccd_common.toml", "signoff/ccd_1450.toml"]
design = "design.json"

# The last layout of the flow, after the ECO: make final
[files]
synth = "build/synth/ccd.v"
def = "build/final/ccd.def"
gds = "build/final/ccd.gds"
