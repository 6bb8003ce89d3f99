# Revision 1.1: saturating counters, an ECO on release 1.0's final layout
include = ["signoff/ccd.limits.toml", "signoff/ccd_common.toml", "signoff/ccd_1450.toml"]
design = "eco/design.json"

# The ECO's layout, and the synthesis of the patched sources as the reference of its equivalence
[files]
synth = "build/eco11/synth/ccd.v"
def = "build/eco11/final/ccd.def"
gds = "build/eco11/final/ccd.gds"

# Release 1.0's final layout, which make rebuilds from the frozen sources
[frozen]
start = "build/final/ccd.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_moved"
max = 0

# The change's estimate (see the run record of the ECO): 397 cells of logic and a tenth more for timing repair; the
# 444 nets whose pins change, the new nets, and a tenth of the former for neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "nets_rerouted"
max = 930

# Each counter kind turned back into wrapping, in the patched sources of a copy
[[fault]]
name = "gap_wraps"
build = "sh tests/faults/eco_wrap.sh gap"
fails = "bench"

[[fault]]
name = "short_wraps"
build = "sh tests/faults/eco_wrap.sh short"
fails = "bench"

[[fault]]
name = "duplicate_wraps"
build = "sh tests/faults/eco_wrap.sh duplicate"
command = "bash build/eco11/source/tests/units/run.sh"
says = "tb_regs_dec: failed"

[[fault]]
name = "released_wraps"
build = "sh tests/faults/eco_wrap.sh released"
command = "bash build/eco11/source/tests/units/run.sh"
says = "tb_regs_dec: failed"

[[fault]]
name = "frames_wraps"
build = "sh tests/faults/eco_wrap.sh frames"
command = "bash build/eco11/source/tests/units/run.sh"
says = "tb_fe: failed"

# A codeword one dec_clk cycle late: align reads the full levels through a third synchronizer stage
[[fault]]
name = "late_full_level"
build = "sh tests/faults/late_full_level.sh"
fails = "bench"
