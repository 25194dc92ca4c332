# ----------------------------------------------------------------------
# lusk_tdu_eco_func.sdc  Top level after the late change, functional mode
# ----------------------------------------------------------------------

source constraints/lusk_tdu_func.sdc

# ----------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------

# These settings replace the base values of 5 ps and 150 ps, so they must
# stay after the base constraints. Clock nets keep their 80 ps limit.
set_clock_uncertainty -hold 10 [all_clocks]

set_max_transition 110 [current_design]
set_max_transition 80 -clock_path [all_clocks]
