# ccd functional mode, revision 1.3, 1.6 GHz grade

# Clocks
# dec_clk at 1.6 GHz is exactly half of pkt_clk at 800 MHz, and both periods are whole picoseconds.
create_clock -name dec_clk -period 625 [get_ports dec_clk]
create_clock -name pkt_clk -period 1250 [get_ports pkt_clk]
create_clock -name rxa_clk -period 2857.14 [get_ports rxa_clk]
create_clock -name rxb_clk -period 2857.14 [get_ports rxb_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 18.75 [get_clocks dec_clk]
set_clock_uncertainty -setup 37.5 [get_clocks pkt_clk]
set_clock_uncertainty -setup 85.71 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# The dec/pkt window
# dec_clk and pkt_clk are synchronous, and the modem top may bring their pins up to 10 ps apart in either direction
# (the functional window of the specification's section on clocks). Each direction between the two clocks takes
# 10 ps more uncertainty than its capture clock's own, for setup and hold.
set_clock_uncertainty -setup 47.5 -from [get_clocks dec_clk] -to [get_clocks pkt_clk]
set_clock_uncertainty -setup 28.75 -from [get_clocks pkt_clk] -to [get_clocks dec_clk]
set_clock_uncertainty -hold 18 -from [get_clocks dec_clk] -to [get_clocks pkt_clk]
set_clock_uncertainty -hold 18 -from [get_clocks pkt_clk] -to [get_clocks dec_clk]

# Clock edges
# Clock nets keep their edges within 90 ps, 14% of dec_clk's period, at every corner.
set_max_transition 90 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Scan enable is low in functional mode, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the modem top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have one typical view for every corner, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# Link A
set outside [at_mean_arrival rxa_clk]
set_input_delay {*}$outside -max 1290 [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}]
set_input_delay {*}$outside -min 200 [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}]

# Link B
set outside [at_mean_arrival rxb_clk]
set_input_delay {*}$outside -max 1290 [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}]
set_input_delay {*}$outside -min 200 [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}]

# AXI4-Stream output
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 500 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -min -100 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# Register port
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports, a fifth of the period outside against the clock of their chain
# Scan ports carry no functional data, but they stay timed so that no endpoint is left open.
set chain_clocks {dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk
                  pkt_clk rxa_clk rxb_clk cfg_clk}
set fifths {dec_clk 125 pkt_clk 250 rxa_clk 571.43 rxb_clk 571.43 cfg_clk 2000}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set outside_delay [dict get $fifths $clock]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $outside_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $outside_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Each reset pin comes from its own domain's reset controller and enters that domain's two-flop synchronizer alone,
# so it is timed against its own clock like any other input. The dec and pkt resets get a fifth of dec_clk's period
# outside, as the scan ports do.
set outside [at_mean_arrival rxa_clk]
set_input_delay {*}$outside -max 1290 [get_ports rxa_rst_n]
set_input_delay {*}$outside -min 200 [get_ports rxa_rst_n]
set outside [at_mean_arrival rxb_clk]
set_input_delay {*}$outside -max 1290 [get_ports rxb_rst_n]
set_input_delay {*}$outside -min 200 [get_ports rxb_rst_n]
set outside [at_mean_arrival dec_clk]
set_input_delay {*}$outside -max 125 [get_ports dec_rst_n]
set_input_delay {*}$outside -min 0 [get_ports dec_rst_n]
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 125 [get_ports pkt_rst_n]
set_input_delay {*}$outside -min 0 [get_ports pkt_rst_n]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5000 [get_ports cfg_rst_n]
set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]

# Crossings between the links, the register port and the decoder
# The link and register clocks are asynchronous to dec_clk and pkt_clk. Every crossing is either a held word
# qualified by a synchronized level or a level into a two-flop synchronizer, so its delay is bounded by the faster
# clock's period. The synchronized resets cross the same way, from the last flop of their own domain's synchronizer
# into the first flop of the other domain's. pkt's synchronized reset into dec's synchronizer is an ordinary timed
# path, since dec_clk and pkt_clk are synchronous.
set_max_delay 625 -ignore_clock_latency -from [get_clocks {rxa_clk rxb_clk cfg_clk}] -to [get_clocks {dec_clk pkt_clk}]
set_max_delay 625 -ignore_clock_latency -from [get_clocks {dec_clk pkt_clk}] -to [get_clocks {rxa_clk rxb_clk cfg_clk}]
# The counter snapshots and the synchronized resets between the links and the register port take a link clock's
# period.
set_max_delay 2857 -ignore_clock_latency -from [get_clocks {rxa_clk rxb_clk}] -to [get_clocks cfg_clk]
set_max_delay 2857 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks {rxa_clk rxb_clk}]
# Asynchronous crossings have no hold relation; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks {rxa_clk rxb_clk cfg_clk}] -to [get_clocks {dec_clk pkt_clk}]
set_false_path -hold -from [get_clocks {dec_clk pkt_clk}] -to [get_clocks {rxa_clk rxb_clk cfg_clk}]
set_false_path -hold -from [get_clocks {rxa_clk rxb_clk}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {rxa_clk rxb_clk}]
