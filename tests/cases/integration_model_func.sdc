# Model check boundary, functional mode

# Clocks
create_clock -name dec_clk -period 689.655 [get_ports dec_clk]
create_clock -name pkt_clk -period 1379.31 [get_ports pkt_clk]
create_clock -name rxa_clk -period 2857.14 [get_ports rxa_clk]
create_clock -name rxb_clk -period 2857.14 [get_ports rxb_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# Scan enable
set_case_analysis 0 [get_ports scan_en]

# Input slews and loads
# A fixed slew takes the place of a driving cell, whose delay would depend on the port's wire, which the model holds
# only as a lumped pin load. 30 ps lies between the points of the model's slew axes.
set_input_transition 30 [all_inputs]
set_load 5 [all_outputs]

# Derates
# The model's delay arcs are nominal and take the derate of the session; its checks already hold the block's.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# Ports at the edge of their own clock's pin
# Zero delays make each check read as the arc itself: setup is the period less the slack, hold the negated slack.
set_input_delay 0 -clock rxa_clk [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*] rxa_rst_n}]
set_input_delay 0 -clock rxb_clk [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*] rxb_rst_n}]
set_input_delay 0 -clock dec_clk [get_ports dec_rst_n]
set_input_delay 0 -clock pkt_clk [get_ports {m_axis_tready pkt_rst_n}]
set_output_delay 0 -clock pkt_clk [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay 0 -clock cfg_clk [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set_output_delay 0 -clock cfg_clk [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports against the clock of their chain
set chain_clocks {dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk
                  pkt_clk rxa_clk rxb_clk cfg_clk}
for {set chain 0} {$chain < 16} {incr chain} {
  set_input_delay 0 -clock [lindex $chain_clocks $chain] [get_ports "scan_in\[$chain\]"]
  set_output_delay 0 -clock [lindex $chain_clocks $chain] [get_ports "scan_out\[$chain\]"]
}
