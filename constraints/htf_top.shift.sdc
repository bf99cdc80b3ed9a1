# htf_top in scan shift mode (ps, fF)

# shift clocks
# Both clocks shift at 100 MHz with aligned edges, and are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 120 [current_design]

# Shift mode: every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The tester's budget is 3 ns each way from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan ports
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports, which keep their timing while the chains shift
set core_inputs [get_ports {hit0_valid hit0_data* hit1_valid hit1_data* win_start win_tag* trk_ready}]
set core_outputs [get_ports {hit0_ready hit1_ready trk_valid trk_data*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# Both resets are asserted asynchronously and enter only through their
# synchronizers, so they get a bound of one shift period in place of a port
# delay, and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
