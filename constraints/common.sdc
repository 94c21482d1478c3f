source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 [expr {$cfg_clk_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# cfg_clk is clk divided by two outside the block, so both are timed as one
# family, with 100 ps more uncertainty for their alignment at the pins
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 0.35
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 0.35
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 0.15

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

set clk_edge [at_mean_arrival clk]
set cfg_clk_edge [at_mean_arrival cfg_clk]

# fft input
set fft_inputs [get_ports {s_axis_fft_tdata[*] s_axis_fft_tvalid s_axis_fft_tlast}]
set_input_delay {*}$clk_edge -max 3.0 $fft_inputs
set_input_delay {*}$clk_edge -min 0.0 $fft_inputs

# reference stream
set ref_inputs [get_ports {s_axis_ref_tdata[*] s_axis_ref_tvalid s_axis_ref_tlast}]
set_input_delay {*}$clk_edge -max 4.2 $ref_inputs
set_input_delay {*}$clk_edge -min 0.0 $ref_inputs
set_output_delay {*}$clk_edge -max 4.2 [get_ports s_axis_ref_tready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports s_axis_ref_tready]

# corrected output
set corr_outputs [get_ports {m_axis_corr_tdata[*] m_axis_corr_tvalid m_axis_corr_tlast m_axis_corr_tuser[*]}]
set_output_delay {*}$clk_edge -max 3.0 $corr_outputs
set_output_delay {*}$clk_edge -min 0.0 $corr_outputs

# configuration port and interrupt
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_clk_edge -max 8.0 $axil_inputs
set_input_delay {*}$cfg_clk_edge -min 0.0 $axil_inputs
set_output_delay {*}$cfg_clk_edge -max 8.0 $axil_outputs
set_output_delay {*}$cfg_clk_edge -min 0.0 $axil_outputs

# scan ports. Chains 0 to 6 run on clk. Chain 7 starts on cfg_clk and ends
# on clk behind its lockup latch.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
set_input_delay {*}$cfg_clk_edge -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clk_edge -min 0.0 [get_ports {scan_in[7]}]

# resets
set reset_inputs [get_ports {rst_n cfg_rst_n}]
# no reference pin here: the resets have no port budget, and a reference pin
# would add the tree's latency to the bound below
set_input_delay -clock cfg_clk 0.0 $reset_inputs
# both resets are asynchronous and enter through reset_sync, so only the wire
# to the first stage (and in test mode to the flops' reset pins) is bounded
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# no hold or removal check applies to an asynchronous input
set_false_path -hold -from $reset_inputs
