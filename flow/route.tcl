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
# the slices' edges. Ports get their buffers before global placement
# instead (top_port_buffers.tcl), and any port that repair has left
# meeting logic gets one here.
if {$blocks ne ""} {
  if {[info exists ::env(PORT_BUFFERS)] && $::env(PORT_BUFFERS) ne ""} {
    source $::env(PORT_BUFFERS)
  }
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 100
  read_sdc $::env(SDC)
  keep_sites_for_hold
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------
# V1 rules beyond the technology LEF, at the slice
# ----------------------------------------------------------------------

# The kit's deck asks 30 nm between V1 cuts that lack a 5 nm M2 end-cap,
# where the router knows an 18 nm cut spacing only. The slice's grid joins
# its M1 rails straight to M5, and each rail via's M2 ends exactly 5 nm
# past its outer cuts, which the deck does not count as an end-cap: run r4
# left 54 pin vias and 30 scan flop SE cuts 27 nm from such cuts. A 9 nm
# end-cap on every rail via brings those pairs under the 27 nm rule of a
# cut beside a capped one. The top's M2 rails already cap its rail vias.
if {$blocks eq ""} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set m2 [$tech findLayer M2]
  set end_cap 9
  set pads {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
        set via [$sbox getBlockVia]
        if {[[$via getBottomLayer] getName] ne "M1"} continue
        lassign [$sbox getViaXY] x y
        set cut_left {}
        set cut_right {}
        foreach box [$via getBoxes] {
          switch [[$box getTechLayer] getName] {
            V1 {
              lappend cut_left [$box xMin]
              lappend cut_right [$box xMax]
            }
            M2 {
              set pad_bottom [$box yMin]
              set pad_top [$box yMax]
            }
          }
        }
        lappend pads [list $swire $m2 \
          [expr {$x + [tcl::mathfunc::min {*}$cut_left] - $end_cap}] [expr {$y + $pad_bottom}] \
          [expr {$x + [tcl::mathfunc::max {*}$cut_right] + $end_cap}] [expr {$y + $pad_top}] \
          [$sbox getWireShapeType]]
      }
    }
  }
  foreach pad $pads {
    odb::dbSBox_create {*}$pad
  }
  puts "route: M2 end-caps on [llength $pads] rail vias"

  # The router also takes the grid's single-cut V1 via, which has no M1 of
  # its own, as a pin via, and run r4 placed it 1 nm from the end of 44
  # clock gate enable pins against the deck's 2 nm. The rule below gives
  # the router that enclosure; it skips an enclosure rule without a cut
  # class.
  set v1 [$tech findLayer V1]
  set square_cut [odb::dbTechLayerCutClassRule_create $v1 V1_SQUARE]
  $square_cut setWidth 18
  set enclosure [odb::dbTechLayerCutEnclosureRule_create $v1]
  $enclosure setCutClass $square_cut
  $enclosure setCutClassValid 1
  $enclosure setBelow 1
  $enclosure setFirstOverhang 0
  $enclosure setSecondOverhang 2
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

  # Run 19 overflowed by 3 on M6 in two cells that a slice's edge covers
  # but for a track or two (GRT-0116), which the 15% adjustment rounded to
  # no capacity. M5 to M7 are little used at the top (11% at most).
  set_global_routing_layer_adjustment M5-$top 0.0
}

# A slice's abstract obstructs its core only: strips of 2.16 um at its west
# and east edges stay open, and its M6 supply pins end where the
# obstruction does. A top net running on M7 over a slice just inside the
# obstruction's edge comes down to M6 there to reach the column gap, and
# its via landing overlaps the obstruction and the pins' ends, shorts that
# the detailed route does not mend. M7 is therefore obstructed for the
# top's signal wires in a band from 0.5 um inside each edge of the slice's
# obstruction to 72 nm (the spacing of wide metal) past it, so that a net
# on M7 comes down either outside the slice or in the strip; the band
# keeps 100 nm off the supply shapes on M7.
proc supply_shapes {block layer_name} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq $layer_name} {
            lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer_name} continue
          lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

if {$blocks ne ""} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set shapes [supply_shapes $block M7]
  set bands 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    # R0 and MX keep the master's x
    if {[$inst getOrient] ni {R0 MX}} {
      error "route: [$inst getName] is [$inst getOrient]; the bands are drawn for R0 and MX"
    }
    set core {}
    foreach obs [$master getObstructions] {
      if {[[$obs getTechLayer] getName] ne "M6"} continue
      lappend core [$obs xMin] [$obs xMax]
    }
    if {[llength $core] != 2} {
      error "route: [$master getName] has [expr {[llength $core] / 2}] M6 obstructions, one expected"
    }
    lassign $core core_left core_right
    set box [$inst getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach {lo hi} [list \
        [expr {[$box xMin] + $core_left - 72}] [expr {[$box xMin] + $core_left + 500}] \
        [expr {[$box xMin] + $core_right - 500}] [expr {[$box xMin] + $core_right + 72}]] {
      # Split the band around the supply shapes it meets
      set pieces [list [list $lo $hi]]
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 <= $y0 || $sy0 >= $y1} continue
        set kept {}
        foreach piece $pieces {
          lassign $piece plo phi
          if {$sx1 + 100 <= $plo || $sx0 - 100 >= $phi} {
            lappend kept $piece
            continue
          }
          if {$sx0 - 100 > $plo} { lappend kept [list $plo [expr {$sx0 - 100}]] }
          if {$sx1 + 100 < $phi} { lappend kept [list [expr {$sx1 + 100}] $phi] }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lassign $piece plo phi
        if {$phi - $plo < 100} continue
        odb::dbObstruction_create $block $m7 $plo $y0 $phi $y1
        incr bands
      }
    }
  }
  puts "route: $bands M7 bands over the slices' obstruction edges"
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

# The enclosure rule is the router's alone. Sign-off's routing check reads
# the database's rules, and its own reading of the rule flagged a VIA12
# whose cut stands 6 nm past the end of a horizontal pin, which the deck
# passes, so the rule leaves with routing done.
if {$blocks eq ""} {
  odb::dbTechLayerCutEnclosureRule_destroy $enclosure
  odb::dbTechLayerCutClassRule_destroy $square_cut
}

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
