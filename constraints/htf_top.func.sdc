# htf_top in functional mode (ps, fF)

# core and AXI clocks
# axi_clk is clk divided by two outside the block, with its rising edges on
# every other rising edge of clk, so the two are timed together and every
# crossing between them is a plain timed path.
create_clock -name clk -period 982.5 [get_ports clk]
create_clock -name axi_clk -period 1965 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 120 [current_design]

# Scan is off in this mode: every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# hit streams and window strobe
set_input_delay {*}$core -max 390 [get_ports {hit0_valid hit0_data* hit1_valid hit1_data* win_start win_tag*}]
set_input_delay {*}$core -min 0 [get_ports {hit0_valid hit0_data* hit1_valid hit1_data* win_start win_tag*}]
set_output_delay {*}$core -max 390 [get_ports {hit0_ready hit1_ready}]
set_output_delay {*}$core -min 0 [get_ports {hit0_ready hit1_ready}]

# track stream
set_input_delay {*}$core -max 390 [get_ports trk_ready]
set_input_delay {*}$core -min 0 [get_ports trk_ready]
set_output_delay {*}$core -max 390 [get_ports {trk_valid trk_data*}]
set_output_delay {*}$core -min 0 [get_ports {trk_valid trk_data*}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 1080 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1080 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# Both resets are asserted asynchronously and enter only through their
# synchronizers, so they get a bound of one period of their clock in place
# of a port delay, and no hold check.
set_max_delay -ignore_clock_latency 982.5 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1965 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# scan ports
set_input_delay {*}$core -max 390 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 390 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
