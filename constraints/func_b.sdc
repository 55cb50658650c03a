# functional mode of stepping B, times in ps
# Everything but the two limits below is the functional mode of stepping A.

source constraints/func.sdc

# hold uncertainty
set_clock_uncertainty -hold 10 [get_clocks clk_nest]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# electrical
# The limit also binds the clock nets, whose own limit of 60 ps at TT is
# tighter.
set_max_transition 100 [current_design]
