# ccd scan shift mode, 1.6 GHz grade

# Shift clock
# The tester drives one 100 MHz clock into all five clock pins in phase, so every crossing is timed for setup and hold.
create_clock -name shift_clk -period 10000 [get_ports {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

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

# Every port, half the period outside
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival shift_clk]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
