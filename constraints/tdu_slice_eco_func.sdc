# ----------------------------------------------------------------------
# tdu_slice_eco_func.sdc  Bin slice after the late change, functional mode
# ----------------------------------------------------------------------

source constraints/tdu_slice_func.sdc

# ----------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------

# These settings replace the base values of 5 ps and 150 ps, so they must
# stay after the base constraints. Clock nets keep their 80 ps limit.
set_clock_uncertainty -hold 10 [get_clocks clk]

set_max_transition 110 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]
