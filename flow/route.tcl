# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing, post-route timing
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

set bottom $::env(MIN_ROUTING_LAYER)
set top    $::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Slew ahead of routing, at a level with blocks
# ----------------------------------------------------------------------

# Run 13 (the top) met sign-off's slew nowhere near its ports and scan
# nets: its APB outputs ran up to 500 um from one buffer to their pins
# (1.49 ns), 59 ports met logic with no buffer, and the scan nets, which
# the functional SDC holds constant with scan_en = 0, were never repaired
# (0.3 to 1.6 ns in shift). Slew is repaired with scan_en free, and long
# wires are split at 100 um (150 um left 246 ps at the APB outputs on a
# probe of run 13). A buffer on every port as well (run 15, 382 buffers)
# left the global route 18 overflows at the foot of the column gap, over
# the slices' edges, so ports keep their drivers.
if {$blocks ne ""} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 100
  read_sdc $::env(SDC)
  keep_sites_for_hold
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# M2 loses most to cell pins and the M1 rail vias, M3 to pin access; the
# upper layers lose the power straps, which the router sees itself.
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top 0.15

# Over a hardened block the global router gave its top layer no path: nets
# crossing a slice went round by the die's edges, four times their span
# (top runs 8 and 9). The layer above is therefore given to it with no
# capacity, so that the top layer counts in full and nothing lands above.
if {$blocks ne ""} {
  set tech [ord::get_db_tech]
  set above [[$tech findRoutingLayer [expr {[[$tech findLayer $top] getRoutingLevel] + 1}]] getName]
  set_routing_layers -signal $bottom-$above -clock M4-$above
  set_global_routing_layer_adjustment $above 1.0
}

global_route -congestion_iterations 50 -congestion_report_file $reports/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair with routed wire lengths
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
keep_sites_for_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route.congestion_incremental.rpt
global_connect
estimate_parasitics -global_routing
report_stage 6_global_route

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Detailed routing keeps to the level's own layers
set_routing_layers -signal $bottom-$top -clock M4-$top
detailed_route -output_drc $reports/6_route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Database and DEF before extraction, which drops the router's patches
write_db $out/6_route.odb
write_def $out/6_route.def

# The technology LEF holds no antenna rules and the kit has no diode
# cell, so the check is expected to find nothing; a finding stops the
# stage below.
check_antennas -report_file $reports/6_route.antenna.rpt
set antenna_nets [ant::antenna_violation_count]

# ----------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_route.spef
}
report_stage 6_route
report_clock_slew $reports/6_route.clock_slew.rpt
if {$violations > 0 || $antenna_nets > 0} {
  error "route: $violations routing violations and $antenna_nets antenna violations remain"
}
