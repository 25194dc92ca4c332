# ----------------------------------------------------------------------
# lusk_tdu_eco.tcl  Late change on the routed top level
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/base.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Cells before the change: master, place and signal nets of each. Fill
# goes first, ahead of the parasitics, which a later removal would leave
# invalid (EST-0104 in repair), and comes back after routing.
remove_fillers
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}
set before [dict create]
set pins_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set pins_before [$inst getName] [signal_nets $inst]
}
set base_cells [lindex [cell_counts] 0]

# Unchanged nets keep the parasitics that sign-off extracted from the
# base layout; a net that the repair makes or changes is estimated from
# its placement. On the top's long upper-layer nets that estimate reads
# high: run 19b's scan_out[4] net went from 63.6 ps extracted to 131.2 ps
# estimated when the setup repair swapped its driver's Vt.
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
  set listings ""
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators -max_count 100000
    set slew_text [sta::redirect_string_end]
    set pins {}
    foreach line [split $slew_text \n] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
        append listings "$corner $line\n"
      }
    }
    set nets {}
    foreach pin $pins {
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $object]]
      } else {
        lappend nets [[[[ord::get_db_block] findBTerm $pin] getNet] getName]
      }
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
  puts -nonewline $handle $text$listings
  close $handle
  puts "$stage\n$text"
}

report_stage eco_before
report_late_change eco_before

# With an incremental global route open, as in the slice's ECO, repair
# on run 19b's final database (its routing read back from DEF) stopped
# with GRT-0703 (no route segment at a pin) in the setup repair, as the
# top's own repair stage had on run 19. As in that stage, the repair
# works on placement estimates for the nets it changes, and one whole
# global route after it gives the detailed router its guides.

# Slew is repaired with scan_en free, since the functional SDC holds it
# constant and its tree switches in shift. The clock nets are left to
# the frozen tree: repair_design does not buffer or size them.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
read_sdc $::env(SDC)

# The setup repair keeps every buffer: on run 19b it removed eight on
# the scan_out paths and left their nets at up to 304 ps. Hold buffers
# land on the slice to crossbar paths, which carry the least setup slack,
# so hold is repaired only as far as setup stays met.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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

# The sites kept free beside port registers and slice input drivers are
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
set moved_only 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    incr moved
    if {$master eq [[$inst getMaster] getName]} {
      incr moved_only
    }
  }
}
set changed_cells [expr {$added + $resized + $moved_only}]
puts "eco: $added added, $resized resized, $removed removed, $moved moved"
puts [format "eco: %d of %d cells changed (%.2f%%)" $changed_cells $base_cells [expr {100.0 * $changed_cells / $base_cells}]]

report_late_change eco_repaired

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# Every net of a new, resized or moved cell, and every net whose wires no
# longer reach its pins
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
# had no access point while the cell's other nets kept their wires
# (DRT-1231 in the slice's ECO). Every signal net of such a cell but its
# clock is therefore routed again too. The slices are left out, since
# each has hundreds of pins.
# On a slice, only the nets at pins that changed are taken, since the
# repair can join a slice pin's net to another through a removed buffer
# (run 20's first repair stage left such a joined net open).
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[signal_nets $inst] eq [dict get $pins_before $name]} continue
  if {[[$inst getMaster] isBlock]} {
    set old_nets [dict get $pins_before $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne [$net getName]} {
        dict set touched [$net getName] $net
      }
    }
    continue
  }
  incr rewired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: $rewired unmoved cells with a pin on a new net"

# ECO_REROUTE=all (TOP_ECO_REROUTE in flow/eco.mk) routes every signal net but the clock's again, as the
# slice's ECO does since its touched nets stopped three times on DRT-1231.
# Run 20's change stopped so once with the touched nets alone, on
# u_xbar.queue[219]_reg/SE.
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    dict set touched [$net getName] $net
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
puts "eco: [dict size $touched] nets to route again"

# Global route with the routing stage's settings: the layer above the
# top's is given with no capacity, and M5 to M7 keep their full capacity.
set bottom $::env(MIN_ROUTING_LAYER)
set top    $::env(MAX_ROUTING_LAYER)
set tech   [ord::get_db_tech]
set above  [[$tech findRoutingLayer [expr {[[$tech findLayer $top] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal $bottom-$above -clock M4-$above
set_global_routing_layer_adjustment $above 1.0
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top 0.15
set_global_routing_layer_adjustment M5-$top 0.0
global_route -congestion_iterations 50 -congestion_report_file $reports/eco.congestion.rpt -verbose
global_connect

# ECO_STOP=global_route ends the run here with the repaired and globally
# routed database, so that the repair can be judged without the hours
# of a detailed route at the top.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  write_db $out/eco_global_route.odb
  puts "eco: stopped after global routing (ECO_STOP=global_route)"
  exit
}

# The router can stop on a pin without an access point (DRT-1231), also
# on an instance that the change left alone. The wires of every signal
# net on that instance and on the cells beside it in its row are then
# taken off as well, and the route is run again. The slices are no such
# neighbours, and a stop on a slice's own pin ends the ECO.
set_routing_layers -signal $bottom-$top -clock M4-$top
set route_log $reports/eco.route.log
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set attempt 1} {1} {incr attempt} {
  file delete $route_log
  set route [list detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter 64 -verbose 1]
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
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    error $message
  }
  set box [$inst getBBox]
  set margin [expr {2 * $site_width}]
  set unrouted 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
        [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      dict set touched [$net getName] $net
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
puts "eco: [dict size $touched] nets routed again"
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

# As in the finish stage: a net that keeps a port's name after the port
# moved to a net of its own would be joined to the port by write_verilog.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_internal"
    incr renamed
  }
}
puts "eco: $renamed nets with a port's name renamed"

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
report_clock_skew -setup -digits 1 > $reports/eco_final.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/eco_final.skew.rpt
write_layout_boxes $reports/eco_final.boxes

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# As in the finish stage: KLayout gets a run-time copy of the kit's
# technology file with absolute LEF paths, or the GDS loses its vias.
# The slices' layout is the ECO slice's, from the level's views folder.
set klayout_dir $out/klayout
file mkdir $klayout_dir
set handle [open $platform/KLayout/asap7.lyt]
set tech_text [read $handle]
close $handle
set lef_entries ""
foreach lef [cell_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech_text $lef_entries tech_text
set handle [open $klayout_dir/asap7.lyt w]
puts -nonewline $handle $tech_text
close $handle
file copy -force $platform/KLayout/asap7.lyp $klayout_dir/asap7.lyp

set gds_files {}
foreach vt $vt_list {
  lappend gds_files [file normalize $platform/gds/asap7sc7p5t_28_$vt_tag($vt)_220121a.gds]
}
foreach slice_block $blocks {
  lappend gds_files [file normalize $::env(BLOCK_VIEWS)/$slice_block.gds]
}
exec $::env(PYTHON_EXE) flow/stream_gds.py $klayout_dir/asap7.lyt $out/7_final.def \
  $out/final.gds $design {*}$gds_files >@ stdout 2>@ stderr

if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
