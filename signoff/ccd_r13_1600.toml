# Revision 1.3 of the 1.6 GHz grade: a fresh layout in release 1.0's outline and pins
include = ["signoff/ccd_1600.limits.toml", "signoff/ccd_r13_common.toml"]
design = "eco13/design_1600.json"

# The level's final layout, and the synthesis of revision 1.3's sources at the grade's clocks: make r13g-final
[files]
synth = "build/r13g/synth/ccd.v"
def = "build/r13g/final/ccd.def"
gds = "build/r13g/final/ccd.gds"

# The shift mode has one clock a pin, with the 20 ps window between pins; the functional mode adds the dec/pkt window
[[mode]]
name = "func"
sdc = ["constraints/ccd_r13_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_r13_1600_shift.sdc"]

# The dec and pkt resets: a fifth of dec_clk's period outside, against their own clocks
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.125]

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

# The grade's planted fault of revision 1.1: a codeword one dec_clk cycle late
[[fault]]
name = "late_full_level"
build = "sh tests/faults/late_full_level.sh build/r13/source/rtl"
fails = "bench"

# Revision 1.3's planted fault at the grade's clocks: every release restarts each copy's age again
[[fault]]
name = "age_from_release"
build = "sh tests/faults/r13_fault.sh age_from_release build/r13/source/rtl"
fails = "bench"
