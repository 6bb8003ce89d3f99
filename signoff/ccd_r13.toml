# Revision 1.3 at 1.45 GHz: a fresh layout in release 1.0's outline and pins
include = ["signoff/ccd.limits.toml", "signoff/ccd_r13_common.toml"]
design = "eco13/design.json"

# The level's final layout, and the synthesis of revision 1.3's sources at its clocks: make r13-final
[files]
synth = "build/r13/synth/ccd.v"
def = "build/r13/final/ccd.def"
gds = "build/r13/final/ccd.gds"

# The shift mode has one clock a pin, with the 20 ps window between pins; the functional mode adds the dec/pkt window
[[mode]]
name = "func"
sdc = ["constraints/ccd_r13_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_r13_shift.sdc"]

# The dec and pkt resets: a fifth of dec_clk's period outside, against their own clocks
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.138]

# Release 1.0's floorplan, which make rebuilds from the frozen sources
[frozen]
start = "build/floorplan/ccd.def"
keep = ["pins", "pin_order", "outline"]
reason = "the modem top places either grade of every revision in release 1.0's outline, with its pins"

# Revision 1.2's planted faults: dec's own reset clears its register read's acknowledge again
[[fault]]
name = "e8_old_take"
build = "sh tests/faults/e8_old_take.sh build/r13/source/rtl"
fails = "bench"

[[fault]]
name = "e8_old_take_unit"
build = "sh tests/faults/e8_old_take.sh build/r13/source/rtl"
command = "bash build/r13/source/tests/units/run.sh"
says = "tb_regs: failed"

# Revision 1.1's planted faults: each counter kind turned back into wrapping, and a codeword one dec_clk cycle late
[[fault]]
name = "gap_wraps"
build = "sh tests/faults/eco_wrap.sh gap build/r13/source/rtl"
fails = "bench"

[[fault]]
name = "short_wraps"
build = "sh tests/faults/eco_wrap.sh short build/r13/source/rtl"
fails = "bench"

[[fault]]
name = "duplicate_wraps"
build = "sh tests/faults/eco_wrap.sh duplicate build/r13/source/rtl"
command = "bash build/r13/source/tests/units/run.sh"
says = "tb_regs_dec: failed"

[[fault]]
name = "released_wraps"
build = "sh tests/faults/eco_wrap.sh released build/r13/source/rtl"
command = "bash build/r13/source/tests/units/run.sh"
says = "tb_regs_dec: failed"

[[fault]]
name = "frames_wraps"
build = "sh tests/faults/eco_wrap.sh frames build/r13/source/rtl"
command = "bash build/r13/source/tests/units/run.sh"
says = "tb_fe: failed"

[[fault]]
name = "late_full_level"
build = "sh tests/faults/late_full_level.sh build/r13/source/rtl"
fails = "bench"

# Revision 1.3's planted faults: each mend of align and the front end turned back into revision 1.2's behaviour
[[fault]]
name = "age_from_release"
build = "sh tests/faults/r13_fault.sh age_from_release build/r13/source/rtl"
fails = "bench"

[[fault]]
name = "first_minus_one"
build = "sh tests/faults/r13_fault.sh first_minus_one build/r13/source/rtl"
fails = "bench"

[[fault]]
name = "void_on_every_entry"
build = "sh tests/faults/r13_fault.sh void_on_every_entry build/r13/source/rtl"
fails = "bench"

[[fault]]
name = "link_ack_cleared"
build = "sh tests/faults/r13_fault.sh link_ack_cleared build/r13/source/rtl"
command = "bash build/r13/source/tests/units/run.sh"
says = "tb_regs_link_read: failed"
