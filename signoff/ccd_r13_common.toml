# Sign-off settings shared by both grades of revision 1.3; the modes and the settings that follow dec_clk's period
# stand in signoff/ccd_r13.toml and in signoff/ccd_r13_1600.toml

related_clocks = [["dec_clk", "pkt_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Generated sources, test cases and reports, made again by make generated
[[rebuilt]]
committed = "rtl/ccd_code_rom.sv"
built = "build/generated/rtl/ccd_code_rom.sv"

[[rebuilt]]
committed = "model/base_matrix.txt"
built = "build/generated/model/base_matrix.txt"

[[rebuilt]]
committed = "model/schedule_report.txt"
built = "build/generated/model/schedule_report.txt"

[[rebuilt]]
committed = "tests/cases/cw_info.hex"
built = "build/generated/tests/cases/cw_info.hex"

[[rebuilt]]
committed = "tests/cases/cw_llr_a.hex"
built = "build/generated/tests/cases/cw_llr_a.hex"

[[rebuilt]]
committed = "tests/cases/cw_llr_b.hex"
built = "build/generated/tests/cases/cw_llr_b.hex"

[[rebuilt]]
committed = "tests/cases/cw_ok.hex"
built = "build/generated/tests/cases/cw_ok.hex"

[[rebuilt]]
committed = "tests/cases/cw_ok_off3.hex"
built = "build/generated/tests/cases/cw_ok_off3.hex"

[[rebuilt]]
committed = "tests/cases/cw_out_a.hex"
built = "build/generated/tests/cases/cw_out_a.hex"

[[rebuilt]]
committed = "tests/cases/cw_out_ab.hex"
built = "build/generated/tests/cases/cw_out_ab.hex"

[[rebuilt]]
committed = "tests/cases/cw_out_b.hex"
built = "build/generated/tests/cases/cw_out_b.hex"

[[rebuilt]]
committed = "tests/cases/cw_out_off3_a.hex"
built = "build/generated/tests/cases/cw_out_off3_a.hex"

[[rebuilt]]
committed = "tests/cases/cw_out_off3_ab.hex"
built = "build/generated/tests/cases/cw_out_off3_ab.hex"

[[rebuilt]]
committed = "tests/cases/cw_out_off3_b.hex"
built = "build/generated/tests/cases/cw_out_off3_b.hex"

[[rebuilt]]
committed = "tests/cases/dec_cases.hex"
built = "build/generated/tests/cases/dec_cases.hex"

[[rebuilt]]
committed = "tests/cases/dec_channel.hex"
built = "build/generated/tests/cases/dec_channel.hex"

[[rebuilt]]
committed = "tests/cases/dec_words.hex"
built = "build/generated/tests/cases/dec_words.hex"

[[rebuilt]]
committed = "tests/cases/seq_stall_rom.sv"
built = "build/generated/tests/cases/seq_stall_rom.sv"

[[rebuilt]]
committed = "tests/cases/seq_stall_trace.hex"
built = "build/generated/tests/cases/seq_stall_trace.hex"

[[rebuilt]]
committed = "tests/cases/seq_trace.hex"
built = "build/generated/tests/cases/seq_trace.hex"

[power]
workload = "test=workload,seed=1"

# Scan ports in the functional mode: the chains are idle, and a fifth of the
# chain clock's period is given to the outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# The registers are 16 bits wide or less, so the upper half of a write is not used
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every register is 16 bits wide or less; the port stays 32 bits for the register bus"

# Reset pins into their own domain's two-flop synchronizer, and nowhere else
[[crossing]]
scheme = "reset"
from = ["dec_rst_n"]
to = ["u_resets.u_dec_dec.stage1_q"]
reason = "asynchronous reset pin, synchronized in dec alone"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_resets.u_pkt_pkt.stage1_q"]
reason = "asynchronous reset pin, synchronized in pkt alone"

[[crossing]]
scheme = "reset"
from = ["rxa_rst_n"]
to = ["u_resets.u_rxa_rxa.stage1_q"]
reason = "asynchronous reset pin, synchronized in link A alone"

[[crossing]]
scheme = "reset"
from = ["rxb_rst_n"]
to = ["u_resets.u_rxb_rxb.stage1_q"]
reason = "asynchronous reset pin, synchronized in link B alone"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_resets.u_cfg_cfg.stage1_q"]
reason = "asynchronous reset pin, synchronized in cfg alone"

# Each domain's synchronized reset into the other domains' synchronizers
# pkt's level into dec's synchronizer is no crossing, since dec_clk and pkt_clk are related.
[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_dec_dec.stage2_q", "u_resets.u_pkt_pkt.stage2_q", "u_resets.u_rxa_rxa.stage2_q", "u_resets.u_rxb_rxb.stage2_q", "u_resets.u_cfg_cfg.stage2_q"]
to = ["u_resets.u_cfg_dec.stage1_q", "u_resets.u_rxa_dec.stage1_q", "u_resets.u_rxb_dec.stage1_q", "u_resets.u_cfg_pkt.stage1_q", "u_resets.u_cfg_rxa.stage1_q", "u_resets.u_dec_rxa.stage1_q", "u_resets.u_cfg_rxb.stage1_q", "u_resets.u_dec_rxb.stage1_q", "u_resets.u_dec_cfg.stage1_q", "u_resets.u_rxa_cfg.stage1_q", "u_resets.u_rxb_cfg.stage1_q"]
reason = "the reset level of a domain's own synchronizer, taken by a two-flop synchronizer in each domain that is reset with it"

# Handshake levels between the links, dec and cfg
[[crossing]]
scheme = "synchroniser"
from = ["u_fea.full_q", "u_feb.full_q", "u_align.consumed_q", "u_fea.acknowledge_q", "u_feb.acknowledge_q", "u_regs.dec_request_q", "u_regs.rxa_request_q", "u_regs.rxb_request_q", "u_regs_dec.acknowledge_q"]
reason = "per-slot full and consumed levels and the four-phase request and acknowledge levels of the register port"

# Data held under those levels
[[crossing]]
scheme = "qualified"
from = ["u_fea.slot_frame_q", "u_feb.slot_frame_q"]
to = ["u_align.event_frame_q"]
reason = "a slot's frame number is held while its full level is high, and align takes it after the synchronized level rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_data_q", "u_regs.write_q", "u_regs.dec_select_q"]
to = ["u_regs_dec.offset_q", "u_regs_dec.timeout_q", "u_regs_dec.read_data_q"]
reason = "address, direction and data are held while the request level is high, and dec takes them after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.counter_select_q"]
to = ["u_fea.counter_data_q", "u_feb.counter_data_q"]
reason = "the counter select is held while the request level is high, and the link takes it after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_fea.counter_data_q", "u_feb.counter_data_q", "u_regs_dec.read_data_q"]
to = ["u_regs.rdata_q"]
reason = "read data is held while the acknowledge level is high, and cfg takes it after the synchronized acknowledge rises"
