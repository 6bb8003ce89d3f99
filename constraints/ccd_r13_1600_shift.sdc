# ccd scan shift mode, revision 1.3, 1.6 GHz grade

# Shift clocks, one a clock pin
# The tester drives one 100 MHz clock into all five clock pins. The modem top's branches to the pins need not be in
# phase: a path between two different pins keeps its hold with the capture pin up to 20 ps later than the launch pin
# (the shift window of the specification's section on scan). One clock a pin, all with the same edges, lets the hold
# uncertainty between different pins carry the window on top of the 8 ps that every path keeps. Setup keeps 300 ps
# within a pin and between pins.
set shift_pins {dec pkt rxa rxb cfg}
foreach pin $shift_pins {
  create_clock -name shift_${pin}_clk -period 10000 [get_ports ${pin}_clk]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
foreach launch $shift_pins {
  foreach capture $shift_pins {
    if {$launch ne $capture} {
      set_clock_uncertainty -hold 28 -from [get_clocks shift_${launch}_clk] -to [get_clocks shift_${capture}_clk]
      set_clock_uncertainty -setup 300 -from [get_clocks shift_${launch}_clk] -to [get_clocks shift_${capture}_clk]
    }
  }
}

# Clock edges
# Clock nets keep their edges within 90 ps, 14% of dec_clk's period at 1.6 GHz, at every corner.
set_max_transition 90 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Scan enable is held high while the chains shift, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, half the period outside, against the clock of its own domain
# The chains take their clocks as the block's registers do: 0 to 11 dec_clk, 12 pkt_clk, 13 rxa_clk, 14 rxb_clk and
# 15 cfg_clk. scan_en is held by case analysis and is timed against dec_clk.
set port_groups {
  dec {dec_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
       scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
  pkt {pkt_rst_n m_axis_tready scan_in[12]}
  rxa {rxa_rst_n rxa_llr[*] rxa_valid rxa_sop rxa_frame[*] scan_in[13]}
  rxb {rxb_rst_n rxb_llr[*] rxb_valid rxb_sop rxb_frame[*] scan_in[14]}
  cfg {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[15]}
}
set output_groups {
  dec {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
       scan_out[9] scan_out[10] scan_out[11]}
  pkt {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] scan_out[12]}
  rxa {scan_out[13]}
  rxb {scan_out[14]}
  cfg {cfg_ack cfg_rdata[*] scan_out[15]}
}
foreach pin $shift_pins {
  set outside [at_mean_arrival shift_${pin}_clk]
  set inputs [get_ports [dict get $port_groups $pin]]
  set_input_delay {*}$outside -max 5000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set outputs [get_ports [dict get $output_groups $pin]]
  set_output_delay {*}$outside -max 5000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
