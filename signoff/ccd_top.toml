# Stand-in modem top with revision 1.3 of ccd at 1.45 GHz
include = ["signoff/ccd_top.limits.toml", "signoff/ccd_top_common.toml"]
design = "top/design.json"

# The top's layout, and its synthesis with the block as a cell: make top-final
[files]
synth = "build/top/synth/ccd_top.v"
def = "build/top/final/ccd_top.def"
gds = "build/top/final/ccd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_top_shift.sdc"]

# The block as its sign-off took it: make r13-final r13-views, then the whole run of ccd_r13
# AXI4-Stream at the packet processor's slice, against pkt_clk
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# The dec and pkt resets, which reach the block's pins across the east channel
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[macro]]
name = "ccd"
lef = "build/r13/views/ccd.lef"
gds = "build/r13/final/ccd.gds"
lib = { slow = "build/r13/views/ccd_ss.lib", typical = "build/r13/views/ccd_tt.lib", fast = "build/r13/views/ccd_ff.lib" }
report = "build/r13/signoff/full/report.json"

# A first word one pkt_clk cycle late: the packet processor passes each word through two slices
[[fault]]
name = "top_late_stage"
build = "sh tests/faults/top_late_stage.sh"
fails = "bench"
