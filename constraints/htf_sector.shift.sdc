# htf_sector in scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# design rules
set_max_transition 120 [current_design]

# Shift mode: every flop loads from its chain, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The tester's budget is 3 ns each way from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, which keep their timing while the chains shift
set_input_delay {*}$outside -max 3000 [get_ports {hb_* bc_* cfg_* rst_n sector_id*}]
set_input_delay {*}$outside -min 0 [get_ports {hb_* bc_* cfg_* rst_n sector_id*}]
set_output_delay {*}$outside -max 3000 [get_ports {cd_* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {cd_* sts_*}]
