# ----------------------------------------------------------------------
# tdu_slice_eco.tcl  Late change on the routed slice
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/base.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Cells before the change: master and place of each. Fill goes first,
# ahead of the parasitics, which a later removal would leave invalid
# (EST-0104 in repair), and comes back after routing.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Unchanged nets keep the parasitics that sign-off extracted from the
# base layout; a net that the repair makes or changes is estimated from
# its placement.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_PARASITICS)/$corner.spef
}

# ----------------------------------------------------------------------
# Slew and hold against the new limits
# ----------------------------------------------------------------------

# Data nets over the slew limit and hold endpoints short, by corner
proc report_late_change {stage} {
  set text ""
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators -max_count 100000
    set slew_text [sta::redirect_string_end]
    set pins {}
    foreach line [split $slew_text \n] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    set nets {}
    foreach pin $pins {
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $object]]
        continue
      }
      # A port's net is found through its terminal: get_nets takes no
      # port (STA-0100).
      set bterm [[ord::get_db_block] findBTerm $pin]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: slew report names $pin, neither a pin nor a port with a net"
      }
      lappend nets [[$bterm getNet] getName]
    }
    set nets [lsort -unique $nets]
    sta::redirect_string_begin
    report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
    set hold [regexp -all {VIOLATED} [sta::redirect_string_end]]
    set scene [sta::find_scene $corner]
    append text [format "%-6s slew nets %4d pins %4d  hold endpoints short %4d  setup WNS %7.1f  hold WNS %6.1f ps\n" \
      $corner [llength $nets] [llength $pins] $hold \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  set handle [open $::reports/$stage.late_change.rpt w]
  puts -nonewline $handle $text
  close $handle
  puts "$stage\n$text"
}

report_stage eco_before
report_late_change eco_before

# The routed slice's abstract stays as it was. Its obstruction is one box
# over every layer that the slice uses, from the lowest to the highest
# shape, and the top routes around it. The first ECO revision of run r5,
# with every signal net routed again, put an M2 wire on the track at
# y = 0.225 um, under the base's box (0.256 um), so its abstract differed
# from the one the top was built with (sign-off's macros check on the
# top's ECO). The bands of the die outside the base's box that hold no
# signal pin are therefore blocked on every routing layer while the ECO
# routes, and freed before the views are written.
proc abstract_obstruction {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {\n  OBS\s+LAYER \S+ ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x1 y1 x2 y2]} {
    error "eco: no obstruction box in $lef"
  }
  return [list $x1 $y1 $x2 $y2]
}
proc block_outside_abstract {lef bottom top} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  lassign [lmap value [abstract_obstruction $lef] {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
  set die [$block getDieArea]
  set dx1 [$die xMin]
  set dy1 [$die yMin]
  set dx2 [$die xMax]
  set dy2 [$die yMax]
  set bands [list [list bottom $dx1 $dy1 $dx2 $ky1] [list top $dx1 $ky2 $dx2 $dy2] \
                  [list left $dx1 $ky1 $kx1 $ky2] [list right $kx2 $ky1 $dx2 $ky2]]
  set layers {}
  set to [[$tech findLayer $top] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $to} {
      lappend layers $layer
    }
  }
  set obstructions {}
  foreach band $bands {
    lassign $band side x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} continue
    set pins 0
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] isSpecial]} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr pins
          }
        }
      }
    }
    if {$pins} {
      puts "eco: $side band outside the base abstract holds $pins pin shapes, left open"
      continue
    }
    foreach layer $layers {
      lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    puts [format "eco: %s band (%.3f %.3f) (%.3f %.3f) blocked on %d layers" $side \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] [llength $layers]]
  }
  return $obstructions
}

# Global route of the changed nets
set bottom $::env(MIN_ROUTING_LAYER)
set top    $::env(MAX_ROUTING_LAYER)
set abstract_blockages [block_outside_abstract $::env(BASE_ABSTRACT) $bottom $top]
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top 0.15
global_route -start_incremental

# Slew is repaired with scan_en free, since the functional SDC holds it
# constant and its tree switches in shift. The base repaired to 75% of
# its 150 ps limit on estimated wires: a like margin under 110 ps would
# take in thousands of nets that pass on extracted wires, so the margin
# here is small.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
read_sdc $::env(SDC)

repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# ----------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------

set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# The sites kept free beside port registers and SRAM input drivers are
# meant for these cells, so no padding is set here.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: $added added, $resized resized, $removed removed, $moved moved"

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
# A pin that the repair moved to a new net, on a cell that kept its place,
# had no access point for the router while the cell's other nets kept
# their wires (DRT-1231 on scan-enable and scan-input pins in the first
# try). Every signal net of such a cell is therefore routed again too.
set loads {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lappend loads [$iterm getInst]
  }
}
foreach inst [lsort -unique $loads] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}

# ECO_REROUTE=touched routes only the nets above again. In three rounds on
# run r5 the router then stopped each time on a pin of an unchanged cell
# without an access point (DRT-1231), each stop costing a new start of the
# router. ECO_REROUTE=all (the default in flow/eco.mk) takes off the wires
# of every signal net but the clock nets and routes them again from the
# global routes, so that every pin gets its access points afresh; the
# clock tree's wires stay as they are.
set touched_count [dict size $touched]
if {$::env(ECO_REROUTE) eq "all"} {
  set kept_clock 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr kept_clock
    }
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    dict set touched [$net getName] $net
  }
  puts "eco: $kept_clock clock nets keep their wires"
  if {$kept_clock == 0} {
    error "eco: no net is marked as a clock net, so the clock tree's wires would be taken off"
  }
} elseif {$::env(ECO_REROUTE) ne "touched"} {
  error "eco: ECO_REROUTE is '$::env(ECO_REROUTE)', not touched or all"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched_count nets touched by the change, [dict size $touched] nets to route again (ECO_REROUTE=$::env(ECO_REROUTE))"

global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
global_connect

# The base routing stage's V1 enclosure rule, for the router alone, so
# that rerouted clock gate pins keep 2 nm of M1 beyond their cuts
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
set square_cut [odb::dbTechLayerCutClassRule_create $v1 V1_SQUARE]
$square_cut setWidth 18
set enclosure [odb::dbTechLayerCutEnclosureRule_create $v1]
$enclosure setCutClass $square_cut
$enclosure setCutClassValid 1
$enclosure setBelow 1
$enclosure setFirstOverhang 0
$enclosure setSecondOverhang 2

# The router can stop on a pin without an access point (DRT-1231), also
# on an instance that the change left alone. The wires of every signal
# net on that instance and on the cells beside it in its row are then
# taken off as well, and the route is run again.
proc detailed_route_round {tag} {
  global reports
  set block [ord::get_db_block]
  set route_log $reports/$tag.route.log
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set attempt 1} {1} {incr attempt} {
    file delete $route_log
    set route [list detailed_route -output_drc $reports/$tag.drc.rpt -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $route_log $route} message]} {
      break
    }
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {$attempt == 6 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> pin_owner]} {
      error $message
    }
    set inst [$block findInst $pin_owner]
    if {$inst eq "NULL"} {
      error $message
    }
    set box [$inst getBBox]
    set margin [expr {2 * $site_width}]
    set unrouted 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
          [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    if {$unrouted == 0} {
      error $message
    }
    puts "eco: no access point on [$inst getName], $unrouted nets on it and its neighbours taken off for attempt [expr {$attempt + 1}]"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations violations after detailed routing ($tag)"
  return $violations
}
set violations [detailed_route_round eco]
puts "eco: [dict size $touched] nets routed again"

# ----------------------------------------------------------------------
# Later rounds: slew that each route left
# ----------------------------------------------------------------------

# The repair reads sign-off's parasitics of the base for the nets that it
# leaves and placement estimates for those it makes, and every signal net
# is then routed again. On the slice of commit 5f56e90 that route left 68
# pins over 110 ps (up to 117.0 ps at SS, scan_out[1] among them), against
# 42 nets on the base's wires before the repair. As in the top's late
# change, each later round extracts the route before it in a process of
# its own (flow/extract.tcl), splits every data net and output port still
# over the margin's limit with a buffer halfway from its driver to the
# slow loads, places the new cells and routes only their nets again,
# until a round finds nothing to split, up to the fifth; whatever the
# last route leaves is judged by sign-off.
proc split_slow_nets {round} {
  global tag_main
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {110.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set slow [dict create]
  foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    dict lappend slow [get_full_name $net] $pin
  }
  set split 0
  dict for {name loads} $slow {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    } else {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port] != 1} continue
      set box [[lindex [[[$block findBTerm [get_full_name $port]] getBPins] 0] getBoxes] 0]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set x [expr {($dx + $sx / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$tag_main -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_split_${round}_$split -net_name eco_split_${round}_$split
    puts [format "eco: net %s, %d loads over %.1f ps, buffer at (%.1f, %.1f)" $name [llength $loads] $limit $x $y]
    incr split
  }
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set pin [sta::get_port_pin $port]
    if {[get_property $pin slew_max] <= $limit} continue
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [get_nets -quiet [[$bterm getNet] getName]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {($dx + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
    set y [expr {($dy + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$tag_main -net $net -location [list $x $y] \
      -buffer_name eco_split_${round}_$split -net_name eco_split_${round}_$split
    puts [format "eco: port %s over %.1f ps, buffer at (%.1f, %.1f)" $name $limit $x $y]
    incr split
  }
  puts "eco: $split slow nets split"
  return $split
}

foreach {round input} {2 first 3 second 4 third 5 fourth} {
  if {$violations != 0} break
  write_db $out/eco_$input.odb
  exec env EXTRACT_DB=$out/eco_$input.odb EXTRACT_SPEF=$out/eco_$input.spef \
    openroad -no_init -exit flow/extract.tcl > $out/logs/eco_${input}_extract.log 2>@1
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_$input.spef
  }
  report_late_change eco_${input}_route
  set round_before [dict create]
  foreach inst [$block getInsts] {
    dict set round_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  set split [split_slow_nets $round]
  read_sdc $::env(SDC)
  if {$split == 0} {
    global_route -end_incremental
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set round_touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_before $name] && [dict get $round_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set round_touched [$net getName] $net
    }
  }
  dict for {name net} $round_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $net
  }
  puts "eco: round $round routes [dict size $round_touched] nets again"
  global_route -end_incremental -congestion_report_file $reports/eco_round$round.congestion.rpt
  global_connect
  set violations [detailed_route_round eco_round$round]
}
foreach obstruction $abstract_blockages {
  odb::dbObstruction_destroy $obstruction
}
odb::dbTechLayerCutEnclosureRule_destroy $enclosure
odb::dbTechLayerCutClassRule_destroy $square_cut
puts "eco: $violations violations after detailed routing"

# ----------------------------------------------------------------------
# Fill, database, netlist and parasitics
# ----------------------------------------------------------------------

set fillers {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells [list TAPCELL* DECAP* FILLER*] $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/final.spef
}
report_stage eco_final
report_late_change eco_final
report_clock_slew $reports/eco_final.clock_slew.rpt
write_layout_boxes $reports/eco_final.boxes

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# As in the finish stage: KLayout gets a run-time copy of the kit's
# technology file with absolute LEF paths, or the GDS loses its vias.
set klayout_dir $out/klayout
file mkdir $klayout_dir
set handle [open $platform/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set lef_entries ""
foreach lef [cell_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_entries tech
set handle [open $klayout_dir/asap7.lyt w]
puts -nonewline $handle $tech
close $handle
file copy -force $platform/KLayout/asap7.lyp $klayout_dir/asap7.lyp

set gds_files {}
foreach vt $vt_list {
  lappend gds_files [file normalize $platform/gds/asap7sc7p5t_28_$vt_tag($vt)_220121a.gds]
}
exec $::env(PYTHON_EXE) flow/stream_gds.py $klayout_dir/asap7.lyt $out/7_final.def \
  $out/final.gds $design {*}$gds_files >@ stdout 2>@ stderr

if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
