# Model check boundary, scan shift mode, 1.6 GHz grade

# Shift clock
create_clock -name shift_clk -period 10000 [get_ports {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}]
set_propagated_clock [all_clocks]

# Scan enable
set_case_analysis 1 [get_ports scan_en]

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

# Every port at the shift clock's edge
set_input_delay 0 -clock shift_clk [all_inputs -no_clocks]
set_output_delay 0 -clock shift_clk [all_outputs]
