# ----------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------
# Reads 6_route.odb and its extracted parasitics, repairs setup and then
# hold, legalizes only the new and changed cells, takes the wires off every
# net with a new, resized or moved cell, routes those nets again and writes
# 6_eco.odb with its extracted parasitics. With nothing to repair the
# database passes through unchanged. Port buffers and slew belong to the
# routing stage: done here (run 14), they moved 1,519 cells and sent
# 2,946 nets back to the detailed router, whose first pass left 25,022
# markers and whose second stopped on a port without an access point
# (DRT-1231, bin1_data[19]).

source flow/common.tcl
open_stage $out/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

set bottom $::env(MIN_ROUTING_LAYER)
set top    $::env(MAX_ROUTING_LAYER)
set block  [ord::get_db_block]

# Cells before the repair: master and place of each.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Wires count by their extraction; a net that the repair makes or changes
# is estimated from its placement.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_route.spef
}
report_stage 6_eco_before

# The global route of the changed nets
set_routing_layers -signal $bottom-$top -clock M4-$top
if {$blocks ne ""} {
  # As in route.tcl: the layer above the top's, with no capacity
  set tech [ord::get_db_tech]
  set above [[$tech findRoutingLayer [expr {[[$tech findLayer $top] getRoutingLevel] + 1}]] getName]
  set_routing_layers -signal $bottom-$above -clock M4-$above
  set_global_routing_layer_adjustment $above 1.0
}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top 0.15
global_route -start_incremental

# The scan enable tree is constant in the flow's SDC, so only a repair
# with scan_en free sees its slew: run 19 read 152 ps at seven scan enable
# pins at global route.
if {$blocks ne ""} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 5
  read_sdc $::env(SDC)
}

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations

# New and changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $changed] new or resized cells, $removed removed"

# Only the new and resized cells move: the rest is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
keep_sites_for_hold
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell, and every net whose wires no
# longer reach its pins, is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set fresh [expr {![dict exists $before $name]}]
  if {!$fresh} {
    lassign [dict get $before $name] master location
    set fresh [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$fresh} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "eco: $unrouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/6_eco.congestion.rpt
global_connect

set_routing_layers -signal $bottom-$top -clock M4-$top
detailed_route -output_drc $reports/6_eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"

write_db $out/6_eco.odb
write_def $out/6_eco.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_eco.spef
}
report_stage 6_eco
report_clock_slew $reports/6_eco.clock_slew.rpt
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
