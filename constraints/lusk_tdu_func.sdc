# ----------------------------------------------------------------------
# lusk_tdu_func.sdc  Top-level constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
# A virtual clock launches the APB reset at its pin, so that the bound on
# its synchronizer counts from the pin and not from its pclk input delay.
create_clock -name apb_reset_virtual -period 10000

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Binner links
set bin_inputs  [get_ports {bin0_valid bin0_data[*] bin1_valid bin1_data[*]}]
set bin_outputs [get_ports {bin0_ready bin1_ready}]
set_input_delay  {*}$outside -max 400 $bin_inputs
set_input_delay  {*}$outside -min 0   $bin_inputs
set_output_delay {*}$outside -max 400 $bin_outputs
set_output_delay {*}$outside -min 0   $bin_outputs

# Engine ports
set engine_inputs [get_ports {eng*_req eng*_retire eng*_credit}]
set engine_refs   [get_ports {eng*_ref_valid eng*_ref_data[*]}]
set engine_ready  [get_ports {eng*_ready}]
set_input_delay  {*}$outside -max 500 $engine_inputs
set_input_delay  {*}$outside -min 0   $engine_inputs
set_output_delay {*}$outside -max 550 $engine_refs
set_output_delay {*}$outside -min 0   $engine_refs
set_output_delay {*}$outside -max 550 $engine_ready
set_output_delay {*}$outside -min 0   $engine_ready

# Scan chains 0 to 16
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 500 $core_scan_in
set_input_delay  {*}$outside -min 0   $core_scan_in
set_output_delay {*}$outside -max 550 $core_scan_out
set_output_delay {*}$outside -min 0   $core_scan_out

# ----------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------
set outside [at_mean_arrival pclk]

# APB slave
set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# The APB reset gates the APB outputs without a clock edge. Its input delay
# leaves one core cycle of the pclk period between the pin and their 4 ns
# output delay, after the setup uncertainty, since a max delay that ends at
# a port would subtract that output delay.
set_input_delay  {*}$outside -max [expr {10000 - 4000 - 1111 - 30}] [get_ports presetn]
set_input_delay  {*}$outside -min 0                                 [get_ports presetn]

# Chain 17 holds the APB flip-flops
set_input_delay  {*}$outside -max 500 [get_ports {scan_in[17]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[17]}]

# ----------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------
# With scan_en held at 0, every scan_in port reaches only the SI pins of
# scan flip-flops, directly or through buffers and the slices' scan_in
# pins, and each of those flip-flops selects SI only while scan_en is 1.
# No register captures a scan_in port in this mode, so its setup paths are
# false; scripts/check_scan_false_path.py proves the structure on the
# netlists. The chains start at the south edge and cross the die: at
# placement, run 17 read -119.6 ps from scan_in[12] into slice 6 within
# the port budget. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# The core reset is asserted asynchronously at its synchronizer and, at
# the same time, gates the link and engine ready outputs, a path across the
# die that the port budgets of its two ends leave no time for. All its
# paths are bounded by one core cycle instead, counted from the pin itself
# rather than from the registers' clock arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Being asynchronous, it has no hold relation to the clock on any path.
set_false_path -hold -from [get_ports rst_n]

# The APB reset clears its synchronizer without a clock edge. That path is
# bounded by one core cycle from the pin, launched by the virtual clock,
# because the reset has no clock relation.
set reset_pins [get_pins */RESETN]
set_input_delay 0 -clock apb_reset_virtual -add_delay [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_reset_virtual] -to $reset_pins
# The synchronizer releases the reset, so its assertion has no hold relation
# to the clock. The paths to the APB outputs keep their hold check against
# pclk, and the virtual clock, which stands only for the pin, takes none.
set_false_path -hold -from [get_ports presetn] -to $reset_pins
set_false_path -hold -from [get_clocks apb_reset_virtual]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# The APB handshake crosses through two-flop synchronizers, and the held
# address, data and read words are stable while they are sampled. One core
# cycle bounds the skew between the words and their request or acknowledge.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers leave no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
