# Settings of the 1.45 GHz top

# Aim dec_clk's block pin 3 ps ahead of the others at FF
# The 1.45 GHz block keeps 4.3 ps of shift-mode hold from rxa_clk into dec_clk at FF in its own run, where its five
# clock ports have no wire ahead of them. At the top each pin's branch adds about 4.5 ps between its early and late
# arrivals at FF, which no common path takes back, and that left the crossing 0.03 ps short in flat timing. An
# earlier dec_clk pin gives it that back; the block's crossings out of dec_clk allow up to 8.3 ps at FF, and SS is
# left as it is.
set pin_aims {dec_clk {0.0 -3.0}}
