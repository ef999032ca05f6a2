# Times in ps, capacitance in fF (the ASAP7 libraries' units)

# CLOCKS
create_clock -name clk_core -period 1250 -waveform {0 625} [get_ports clk_core]
create_clock -name clk_lite -period 2500 -waveform {0 1250} [get_ports clk_lite]

# The controller's divider may deliver clk_lite up to 30 ps before or after the
# coinciding clk_core edge at the ports, so both ends of that window are timed.
set_clock_latency -source -early -30 [get_clocks clk_lite]
set_clock_latency -source -late 30 [get_clocks clk_lite]

set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_lite}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_lite}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram7_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set lite_reference [at_mean_arrival clk_lite]

# COMPRESSED INPUT STREAM AND REPLAY SIDEBAND
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tuser[*] s_axis_replay_ack}]
set stream_outputs [get_ports {s_axis_tready s_axis_replay_req s_axis_replay_tag[*]}]
set_input_delay {*}$core_reference -max 500 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 560 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# OUTPUT STREAM
set output_inputs [get_ports m_axis_tready]
set output_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tuser[*]}]
set_input_delay {*}$core_reference -max 500 $output_inputs
set_input_delay {*}$core_reference -min 0 $output_inputs
set_output_delay {*}$core_reference -max 560 $output_outputs
set_output_delay {*}$core_reference -min 0 $output_outputs

# REGISTER INTERFACE AND INTERRUPT
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready s_axil_wdata[*] s_axil_wstrb[*]}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*] irq}]
set_input_delay {*}$lite_reference -max 1100 $register_inputs
set_input_delay {*}$lite_reference -min 0 $register_inputs
set_output_delay {*}$lite_reference -max 1100 $register_outputs
set_output_delay {*}$lite_reference -min 0 $register_outputs

# RESETS
set_input_delay {*}$core_reference -max 500 [get_ports rst_core_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_core_n]
set_input_delay {*}$lite_reference -max 1000 [get_ports rst_lite_n]
set_input_delay {*}$lite_reference -min 0 [get_ports rst_lite_n]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max 500 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 500 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
