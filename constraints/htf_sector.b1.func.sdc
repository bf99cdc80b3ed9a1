# htf_sector stepping B1 in functional mode (ps, fF)

source constraints/htf_sector.func.sdc

# aging guard band
# B1 takes the sister front-end chip's aging guard band over the A0
# constraints: hold uncertainty goes from 5 to 10 ps and the transition
# limit from 120 to 90 ps. Setup keeps its 30 ps.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 90 [current_design]
