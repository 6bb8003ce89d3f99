# Late dec_clk at the block's pin

# Delay the block's dec_clk pin by two buffers in front of it, about 40 ps at SS
foreach stage {1 2} {
  insert_buffer -load_pins [get_pins u_ccd/dec_clk] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name late_dec_clk$stage \
    -net_name late_dec_clk$stage
}
puts "late dec_clk: two buffers before u_ccd/dec_clk"
