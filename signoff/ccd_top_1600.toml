# Stand-in modem top with revision 1.3 of the 1.6 GHz grade of ccd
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

# The block as its sign-off took it: make r13g-final r13g-views, then the whole run of ccd_r13_1600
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
lef = "build/r13g/views/ccd.lef"
gds = "build/r13g/final/ccd.gds"
lib = { slow = "build/r13g/views/ccd_ss.lib", typical = "build/r13g/views/ccd_tt.lib", fast = "build/r13g/views/ccd_ff.lib" }
report = "build/r13g/signoff/full/report.json"

# A first word one pkt_clk cycle late: the packet processor passes each word through two slices
[[fault]]
name = "top_late_stage"
build = "sh tests/faults/top_late_stage.sh"
fails = "bench"
