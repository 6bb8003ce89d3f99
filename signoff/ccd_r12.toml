# Revision 1.2 at 1.45 GHz: the E8 fix and the clock-pin windows, an ECO on revision 1.1's final layout
include = ["signoff/ccd.limits.toml", "signoff/ccd_common.toml"]
design = "eco12/design.json"

# The ECO's layout, and the synthesis of revision 1.2's sources as the reference of its equivalence
[files]
synth = "build/r12/synth/ccd.v"
def = "build/r12/final/ccd.def"
gds = "build/r12/final/ccd.gds"

# The shift mode has one clock a pin, with the 20 ps window between pins; the functional mode adds the dec/pkt window
[[mode]]
name = "func"
sdc = ["constraints/ccd_r12_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_r12_shift.sdc"]

# The dec and pkt resets: a fifth of dec_clk's period outside, against their own clocks
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.138]

# Revision 1.1's final layout, which make rebuilds from release 1.0's and the ECO's sources
[frozen]
start = "build/eco11/final/ccd.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_moved"
max = 0

# The change's estimate, from the hold misses of the what-if windows on revision 1.1's layout at FF before the ECO:
# 99 endpoints under the repair's 8 ps margin, at about 1.5 buffers each, and 8 cells of logic, with a tenth more;
# two nets for each buffer and 14 for the logic, with a tenth more. The margin was 3 ps in the first ECO, whose
# sign-off run missed one shift crossing by 0.35 fs, and the estimate was counted again for 8 ps.
[[goal]]
figure = "cells_added"
max = 172

[[goal]]
figure = "nets_rerouted"
max = 342

# The old take: dec's own reset clears the acknowledge again
[[fault]]
name = "e8_old_take"
build = "sh tests/faults/e8_old_take.sh"
fails = "bench"

[[fault]]
name = "e8_old_take_unit"
build = "sh tests/faults/e8_old_take.sh"
command = "bash build/r12/source/tests/units/run.sh"
says = "tb_regs: failed"

# Revision 1.1's planted faults, carried into revision 1.2's sources: each counter kind turned back into wrapping, and
# a codeword one dec_clk cycle late
[[fault]]
name = "gap_wraps"
build = "sh tests/faults/eco_wrap.sh gap build/r12/source/rtl"
fails = "bench"

[[fault]]
name = "short_wraps"
build = "sh tests/faults/eco_wrap.sh short build/r12/source/rtl"
fails = "bench"

[[fault]]
name = "duplicate_wraps"
build = "sh tests/faults/eco_wrap.sh duplicate build/r12/source/rtl"
command = "bash build/r12/source/tests/units/run.sh"
says = "tb_regs_dec: failed"

[[fault]]
name = "released_wraps"
build = "sh tests/faults/eco_wrap.sh released build/r12/source/rtl"
command = "bash build/r12/source/tests/units/run.sh"
says = "tb_regs_dec: failed"

[[fault]]
name = "frames_wraps"
build = "sh tests/faults/eco_wrap.sh frames build/r12/source/rtl"
command = "bash build/r12/source/tests/units/run.sh"
says = "tb_fe: failed"

[[fault]]
name = "late_full_level"
build = "sh tests/faults/late_full_level.sh build/r12/source/rtl"
fails = "bench"
