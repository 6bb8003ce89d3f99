# ccd_top functional mode with one exception too many

source constraints/ccd_top_func.sdc

# Relax the 2:1 crossing into the packet domain
set_multicycle_path -setup 2 -from [get_clocks dec_clk] -to [get_clocks pkt_clk]
