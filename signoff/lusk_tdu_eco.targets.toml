# ----------------------------------------------------------------------
# lusk_tdu_eco.targets.toml  Top-level targets of the late change
# ----------------------------------------------------------------------

# Hold uncertainty rises from 5 to 10 ps in both modes and setup keeps
# its 30 ps. Included ahead of the top's limits, so these clock entries
# bind first. The 110 ps data-net slew limit is set by the ECO's SDC.

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]
