# Stand-in modem top with the 1.6 GHz grade's layout of ccd
include = ["signoff/ccd_top_1600.limits.toml", "signoff/ccd_top_common.toml"]
design = "top/design_1600.json"

# The top's layout, and its synthesis with the block as a cell: make top1600-final
[files]
synth = "build/top1600/synth/ccd_top.v"
def = "build/top1600/final/ccd_top.def"
gds = "build/top1600/final/ccd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccd_top_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_top_1600_shift.sdc"]

# The block as the grade's sign-off took it: make grade-final grade-views, then the grade's whole run
# AXI4-Stream at the packet processor's slice, against pkt_clk
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The dec and pkt resets, which reach the block's pins across the east channel
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.09]

[[macro]]
name = "ccd"
lef = "build/g1600/views/ccd.lef"
gds = "build/g1600/final/ccd.gds"
lib = { slow = "build/g1600/views/ccd_ss.lib", typical = "build/g1600/views/ccd_tt.lib", fast = "build/g1600/views/ccd_ff.lib" }
report = "build/g1600/signoff/full/report.json"

# A first word one pkt_clk cycle late: the packet processor passes each word through two slices
[[fault]]
name = "top_late_stage"
build = "sh tests/faults/top_late_stage.sh"
fails = "bench"
