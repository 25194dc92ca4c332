# ----------------------------------------------------------------------
# lusk_tdu.limits.toml  Top-level limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the top's own 15,000-cell estimate

[timing]
max_slew_ns  = 0.150               # data nets; clock nets 80 ps by the SDC
max_delay_ns = 1.111               # longest bound on a crossing or reset input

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

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.030]

# Port budgets
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["bin0_*", "bin1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["eng*_req", "eng*_retire", "eng*_credit"]
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["eng*_ref_*"]
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[power]
corner = "SS"

[routing]
top_layer = "M7"

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_drain_refs_per_cycle"
min    = 7.0

[[goal]]
figure = "bench_bin_stall_cycles"
max    = 0

[[goal]]
figure = "bench_first_ref_cycles"
max    = 10

# Outline: slices at their 54% die, channels at most 12 um (bounding box of the L)
[[goal]]
figure = "die_area_um2"
max    = 233000
