# Late rxb_clk at the block's pin

# Delay the block's rxb_clk pin by one strong buffer in front of it, some 18 ps at SS
insert_buffer -load_pins [get_pins u_ccd/rxb_clk] -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name late_rxb_clk \
  -net_name late_rxb_clk
puts "late rxb_clk: one buffer before u_ccd/rxb_clk"
