# Sign-off settings shared by both stand-in modem tops; each top's own file names its block's views and run

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[power]
workload = "test=workload,seed=1"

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
