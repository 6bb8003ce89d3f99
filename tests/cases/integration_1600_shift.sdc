# Modem top around ccd, scan shift mode, 1.6 GHz grade

# Shift clock
# The tester drives one 100 MHz clock into all five clock pins in phase.
create_clock -name shift_clk -period 10000 [get_ports {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
set_propagated_clock [all_clocks]

# Scan enable
set_case_analysis 1 [get_ports scan_en]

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

# Every port, half the period outside
# The budget counts from the top's registers at the block's latest clock arrival, as in the functional mode, here the
# latest of the five trees.
set arrival [block_clock_arrival shift_clk]
set inputs [all_inputs -no_clocks]
set_input_delay -clock shift_clk -max [expr {5000 + $late_derate * $arrival}] $inputs
set_input_delay -clock shift_clk -min [expr {0 + $early_derate * $arrival}] $inputs
set_output_delay -clock shift_clk -max [expr {5000 - $early_derate * $arrival}] [all_outputs]
set_output_delay -clock shift_clk -min [expr {0 - $late_derate * $arrival}] [all_outputs]
