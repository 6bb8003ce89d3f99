include = "signoff/ccd.limits.toml"
design = "design.json"
related_clocks = [["dec_clk", "pkt_clk"]]

# The last layout of the flow, after the ECO: make final
[files]
synth = "build/synth/ccd.v"
def = "build/final/ccd.def"
gds = "build/final/ccd.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"

# Scan ports in the functional mode: the chains are idle, and a fifth of the
# chain clock's period is given to the outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
