# Sign-off settings shared by both stand-in modem tops; each top's own file names its block's views and run

# Planned cells of the top's own logic, the block counting as one: the neighbours' 304 registers, the slice's
# multiplexers and the port buffers, about 800 (the specification's section on the stand-in top)
cells = 800

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[power]
workload = "test=workload,seed=1"

# Port budgets of the stand-in top's own ports; the specification sets none, so these are the top's constraints
# Link data into the demodulators' stages, against rxa_clk and rxb_clk
[[timing.port]]
name = ["rxa_llr*", "rxa_valid", "rxa_sop", "rxa_frame*", "rxb_llr*", "rxb_valid", "rxb_sop", "rxb_frame*"]
modes = ["func"]
input_ns = [0.2, 1.29]

# Link resets, which reach the block's pins across the west channel
[[timing.port]]
name = ["rxa_rst_n", "rxb_rst_n"]
modes = ["func"]
input_ns = [0.2, 1.2]

# Register port reset, across the south channel
[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 4.8]

# Register port at the register controller's stages, against cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift: every port against its clock at 100 MHz, half the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads beyond the top's ports, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports in the functional mode: the chains are idle, and a fifth of the chain clock's period is given to the
# outside, as at the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Reset ports into the neighbours' synchronizers; the block synchronizes its own
[[crossing]]
scheme = "reset"
from = ["rxa_rst_n"]
to = ["u_dem_a.u_reset.stage1_q"]
reason = "asynchronous reset of link A, synchronized in the demodulator's stage"

[[crossing]]
scheme = "reset"
from = ["rxb_rst_n"]
to = ["u_dem_b.u_reset.stage1_q"]
reason = "asynchronous reset of link B, synchronized in the demodulator's stage"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_pp.u_reset.stage1_q"]
reason = "asynchronous packet reset, synchronized in the packet processor's slice"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rc.u_reset.stage1_q"]
reason = "asynchronous register port reset, synchronized in the register controller's stage"

# Reset ports into the hardened block, which synchronizes each one in its own domain and carries that level into the
# other domains through their own synchronizers; its own sign-off proves them, and the top cannot see inside it
[[crossing]]
scheme = "other"
from = ["dec_rst_n", "pkt_rst_n", "rxa_rst_n", "rxb_rst_n", "cfg_rst_n"]
to = ["u_ccd.dec_rst_n", "u_ccd.pkt_rst_n", "u_ccd.rxa_rst_n", "u_ccd.rxb_rst_n", "u_ccd.cfg_rst_n"]
reason = "asynchronous reset pins of the block, each synchronized in its own domain inside it, as its own crossings check shows"
