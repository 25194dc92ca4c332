# ----------------------------------------------------------------------
# tdu_slice.limits.toml  Bin slice limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                      # twice the 24,000-cell estimate

[timing]
max_slew_ns  = 0.150               # data nets; clock nets 80 ps by the SDC
max_delay_ns = 1.111               # longest bound on a crossing

# Scan shift comes first, so that no functional entry binds in shift.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.005, 0.030]

[limits]
ir_drop_pct = 1.0                  # the slice's share of 3% per rail

[power]
corner   = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 1.5 }

[routing]
top_layer = "M6"

# Outline at 54% utilization, fixed at the RTL freeze of 5f56e90 (205.2 x 79.92 um die)
[[goal]]
figure = "die_area_um2"
max    = 16400
