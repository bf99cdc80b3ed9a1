# Bad input for the flat timing check: the A0 functional constraints with
# 30 ps of hold uncertainty, which the layout does not meet at FF.

source constraints/htf_top.func.sdc

set_clock_uncertainty -hold 30 [all_clocks]
