# Stage settings of the 1.6 GHz grade

# ECO: hold target at output ports
# The modem top times the outputs in shift mode against its registers at the block's latest tree, late-derated, and
# the constraints against the register at the mean arrival, early-derated. On the grade's layout at FF the latest tree
# (pkt_clk, 190 ps) stands 15 ps past the mean, and the derates add 5% of each side, 18 ps in all, so an output
# that sign-off passes by 33 ps can still miss at the top. The target adds those 33 ps and 5 ps of room to the 8 ps
# of every end.
set port_target 46.0
