# Release 1.2: the 1.6 GHz grade of revision 1.1, a fresh implementation in release 1.0's outline and pins
include = ["signoff/ccd_1600.limits.toml", "signoff/ccd_common.toml"]
design = "g1600/design.json"

# The grade's final layout, and the synthesis of revision 1.1's sources at the grade's clocks: make grade-final
[files]
synth = "build/g1600/synth/ccd.v"
def = "build/g1600/final/ccd.def"
gds = "build/g1600/final/ccd.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccd_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_1600_shift.sdc"]

# The dec and pkt resets: a fifth of dec_clk's period outside, against their own clocks
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.125]

# A codeword one dec_clk cycle late: align reads the full levels through a third synchronizer stage
[[fault]]
name = "late_full_level"
build = "sh tests/faults/late_full_level.sh"
fails = "bench"
