# ----------------------------------------------------------------------
# reset_bound_old.sdc  APB reset bounded at its synchronizer only
# ----------------------------------------------------------------------
# Times in ps. The core reset is constrained as in the top's SDC. The APB
# reset is timed as an ordinary pclk input to the APB outputs, against
# their 4 ns budget, so check_reset_bound.tcl must fail those outputs.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------
create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 400 [get_ports {bin0_ready bin1_ready}]
set_output_delay {*}$outside -min 0   [get_ports {bin0_ready bin1_ready}]
set_output_delay {*}$outside -max 550 [get_ports {eng*_ready}]
set_output_delay {*}$outside -min 0   [get_ports {eng*_ready}]

set outside [at_mean_arrival pclk]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# Bound every core reset path to one core cycle from the pin, because
# the reset has no clock relation. It has no hold relation either.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset to its synchronizer only, which leaves its paths
# to the APB outputs on the APB budget.
set_input_delay {*}$outside -max 500 [get_ports presetn]
set_input_delay {*}$outside -min 0   [get_ports presetn]
set reset_pins [get_pins */RESETN]
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn] -to $reset_pins
# The synchronizer releases the reset, so its assertion has no hold
# relation to the clock.
set_false_path -hold -from [get_ports presetn] -to $reset_pins
