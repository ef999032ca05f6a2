# The router credits clock reconvergence between a lite register and the register that the lite
# outputs are timed from, the 60 ps window of clk_lite's source latency included (79 ps on
# s_axil_rdata[24]); sign-off credits none, and saw 13 lite outputs miss hold by up to 3 ps.
# The flow repairs the lite outputs against a hold requirement 85 ps later than the constraints.
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_output_delay {*}[at_mean_arrival clk_lite] -min -85 $lite_outputs
