# scan shift mode of stepping B, times in ps
# Everything but the two limits below is the scan shift mode of stepping A.

source constraints/shift.sdc

# hold uncertainty
set_clock_uncertainty -hold 10 [get_clocks clk_nest]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# electrical
set_max_transition 100 [current_design]
