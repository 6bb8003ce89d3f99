# Sign-off settings of the 1.45 GHz block, shared by release 1.0 and the revision 1.1 ECO

[[mode]]
name = "func"
sdc = ["constraints/ccd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccd_shift.sdc"]

# The dec and pkt resets: a fifth of dec_clk's period outside, against their own clocks
[[timing.port]]
name = ["dec_rst_n", "pkt_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.138]

