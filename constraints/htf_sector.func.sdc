# htf_sector in functional mode (ps, fF)

# core clock
create_clock -name clk -period 982.5 [get_ports clk]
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

# Scan is off in this mode: every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every partition port meets a register on both sides, and the top's wires
# take 500 ps of the period, so inputs arrive and outputs are due 500 ps
# from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hit bus from the west column
set_input_delay {*}$outside -max 500 [get_ports hb_*]
set_input_delay {*}$outside -min 0 [get_ports hb_*]

# broadcast of accepted tracks
set_input_delay {*}$outside -max 500 [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# candidates to the selector
set_output_delay {*}$outside -max 500 [get_ports cd_*]
set_output_delay {*}$outside -min 0 [get_ports cd_*]

# configuration writes and status reads
set_input_delay {*}$outside -max 500 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 500 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# reset and sector number
set_input_delay {*}$outside -max 500 [get_ports {rst_n sector_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sector_id*}]

# scan ports
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
