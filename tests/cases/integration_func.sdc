# Modem top around ccd, functional mode

# Clocks
# dec_clk and pkt_clk come from one PLL, pkt_clk at twice dec_clk's period with rising edges aligned at the pins.
create_clock -name dec_clk -period 689.655 [get_ports dec_clk]
create_clock -name pkt_clk -period 1379.31 [get_ports pkt_clk]
create_clock -name rxa_clk -period 2857.14 [get_ports rxa_clk]
create_clock -name rxb_clk -period 2857.14 [get_ports rxb_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 20.69 [get_clocks dec_clk]
set_clock_uncertainty -setup 41.38 [get_clocks pkt_clk]
set_clock_uncertainty -setup 85.71 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Scan enable
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The model's delays are nominal and take these derates; its checks already hold the block's own.
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early $early_derate -cell_delay
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -early $early_derate -net_delay
set_timing_derate -late $late_derate -net_delay

# Port budgets
# A budget counts from the clock at the top's own registers, which a tree balanced against the model's clock tree
# paths places at the block's latest clock arrival, as the router's tree builder does for a macro. This top has no
# registers, so each delay is moved by that arrival, derated early or late as a clock path would be. A reset port is
# timed against its own clock alone, since the block synchronizes each reset pin in its own domain.

# Link A
set arrival [block_clock_arrival rxa_clk]
set_input_delay -clock rxa_clk -max [expr {1290 + $late_derate * $arrival}] [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*] rxa_rst_n}]
set_input_delay -clock rxa_clk -min [expr {200 + $early_derate * $arrival}] [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*] rxa_rst_n}]

# Link B
set arrival [block_clock_arrival rxb_clk]
set_input_delay -clock rxb_clk -max [expr {1290 + $late_derate * $arrival}] [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*] rxb_rst_n}]
set_input_delay -clock rxb_clk -min [expr {200 + $early_derate * $arrival}] [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*] rxb_rst_n}]

# Decoder reset
set arrival [block_clock_arrival dec_clk]
set_input_delay -clock dec_clk -max [expr {138 + $late_derate * $arrival}] [get_ports dec_rst_n]
set_input_delay -clock dec_clk -min [expr {0 + $early_derate * $arrival}] [get_ports dec_rst_n]

# AXI4-Stream output and packet reset
set arrival [block_clock_arrival pkt_clk]
set_input_delay -clock pkt_clk -max [expr {550 + $late_derate * $arrival}] [get_ports m_axis_tready]
set_input_delay -clock pkt_clk -min [expr {0 + $early_derate * $arrival}] [get_ports m_axis_tready]
set_input_delay -clock pkt_clk -max [expr {138 + $late_derate * $arrival}] [get_ports pkt_rst_n]
set_input_delay -clock pkt_clk -min [expr {0 + $early_derate * $arrival}] [get_ports pkt_rst_n]
set_output_delay -clock pkt_clk -max [expr {550 - $early_derate * $arrival}] [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay -clock pkt_clk -min [expr {-100 - $late_derate * $arrival}] [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# Register port
set arrival [block_clock_arrival cfg_clk]
set_input_delay -clock cfg_clk -max [expr {5000 + $late_derate * $arrival}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set_input_delay -clock cfg_clk -min [expr {0 + $early_derate * $arrival}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set_output_delay -clock cfg_clk -max [expr {5000 - $early_derate * $arrival}] [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock cfg_clk -min [expr {0 - $late_derate * $arrival}] [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports, a fifth of the period against the clock of their chain
set chain_clocks {dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk dec_clk
                  pkt_clk rxa_clk rxb_clk cfg_clk}
set fifths {dec_clk 137.94 pkt_clk 275.87 rxa_clk 571.43 rxb_clk 571.43 cfg_clk 2000}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set arrival [block_clock_arrival $clock]
  set outside [dict get $fifths $clock]
  set_input_delay -clock $clock -max [expr {$outside + $late_derate * $arrival}] [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock $clock -min [expr {0 + $early_derate * $arrival}] [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max [expr {$outside - $early_derate * $arrival}] [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min [expr {0 - $late_derate * $arrival}] [get_ports "scan_out\[$chain\]"]
}
