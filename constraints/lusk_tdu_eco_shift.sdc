# ----------------------------------------------------------------------
# lusk_tdu_eco_shift.sdc  Top level after the late change, scan shift mode
# ----------------------------------------------------------------------

source constraints/lusk_tdu_shift.sdc

# ----------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------

# These settings replace the base values of 5 ps and 150 ps, so they must
# stay after the base constraints. Clock nets keep their 80 ps limit.
set_clock_uncertainty -hold 10 [all_clocks]

set_max_transition 110 [current_design]
set_max_transition 80 -clock_path [all_clocks]
