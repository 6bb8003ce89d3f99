# ccd_top functional mode, 1.6 GHz grade

# Clocks
# dec_clk is exactly half of pkt_clk with rising edges aligned, as at the block.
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

# Clock edges
set_max_transition 90 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable low, so the chains stay idle
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Link A into the demodulator stage
set outside [at_mean_arrival rxa_clk]
set_input_delay {*}$outside -max 1290 [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}]
set_input_delay {*}$outside -min 200 [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}]

# Link B into the demodulator stage
set outside [at_mean_arrival rxb_clk]
set_input_delay {*}$outside -max 1290 [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}]
set_input_delay {*}$outside -min 200 [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}]

# AXI4-Stream out of the packet processor's slice
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 500 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# Register bus into the register controller's stage
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports at the test controller's stages, a fifth of the period against the clock of their chain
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
# The block synchronizes each reset pin in its own domain alone, so a reset port is timed against its own clock like
# any other input and needs no exception. Each port reaches its neighbour's synchronizer and the block's pin
# straight, so it keeps the block's budget less the wire across the channel: 90 ps of the block's 1290 on the links,
# 35 of its 125 on dec and pkt.
set outside [at_mean_arrival rxa_clk]
set_input_delay {*}$outside -max 1200 [get_ports rxa_rst_n]
set_input_delay {*}$outside -min 200 [get_ports rxa_rst_n]
set outside [at_mean_arrival rxb_clk]
set_input_delay {*}$outside -max 1200 [get_ports rxb_rst_n]
set_input_delay {*}$outside -min 200 [get_ports rxb_rst_n]
set outside [at_mean_arrival dec_clk]
set_input_delay {*}$outside -max 90 [get_ports dec_rst_n]
set_input_delay {*}$outside -min 0 [get_ports dec_rst_n]
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 90 [get_ports pkt_rst_n]
set_input_delay {*}$outside -min 0 [get_ports pkt_rst_n]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 4800 [get_ports cfg_rst_n]
set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]
