# htf_top stepping B1 in functional mode (ps, fF)

source constraints/htf_top.func.sdc

# aging guard band
# B1 takes the sister front-end chip's aging guard band over the A0
# constraints: hold uncertainty goes from 5 to 10 ps on both clocks and the
# transition limit from 120 to 90 ps. Setup keeps its 30 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
