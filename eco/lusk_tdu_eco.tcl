# ----------------------------------------------------------------------
# lusk_tdu_eco.tcl  Late change on the routed top level
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/base.odb
set ::clock_tree_built 1

# The repair's constraints: the late change's SDC, and an early derate on
# the slices' arcs, as in the base revision's repair stage (flow/eco.tcl):
# the slice's view gives a clock-to-output 16.3 ps (7%) longer than the
# slice's own timing at FF, which hid hold misses at the top's registers
# from the repair (run 20: -11.0 ps in flat timing, +4.5 ps by the view).
# Sign-off reads the SDC alone.
set block_early_derate 0.87
proc read_repair_sdc {} {
  global blocks block_early_derate
  read_sdc $::env(SDC)
  foreach block_name $blocks {
    set instances [get_cells -quiet -filter "ref_name == $block_name" *]
    if {[llength $instances]} {
      set_timing_derate -early -cell_delay $block_early_derate $instances
    }
  }
}
read_repair_sdc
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

# ----------------------------------------------------------------------
# Procedures of both rounds
# ----------------------------------------------------------------------

# With an incremental global route open, as in the slice's ECO, repair
# on run 19b's final database (its routing read back from DEF) stopped
# with GRT-0703 (no route segment at a pin) in the setup repair, as the
# top's own repair stage had on run 19. As in that stage, the repair
# works on placement estimates for the nets it changes, and one whole
# global route after it gives the detailed router its guides.

# Slew is repaired with scan_en free, since the functional SDC holds it
# constant and its tree switches in shift. The clock nets are left to
# the frozen tree: repair_design does not buffer or size them.
# The setup repair keeps every buffer: on run 19b it removed eight on
# the scan_out paths and left their nets at up to 304 ps. Hold buffers
# land on the slice to crossbar paths, which carry the least setup slack,
# so hold is repaired only as far as setup stays met.
proc repair_late_change {round} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
  if {$round == 2} {
    split_slow_nets $round
  }
  read_repair_sdc
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# repair_design judges a net's wire by its own estimate, and leaves a net
# whose extracted wire is slower: base run 21's net24597, from a BUFx16f to
# a load 77 um south on M2 and M3, read 160.3 ps after the repair stage had
# repaired slew twice. In the second round, on extracted wires, a data net
# whose loads still read over the margin's limit after repair_design gets a
# buffer halfway from its driver to those loads, driving them. In the first
# round the nets that repair_design has just buffered read their placement
# estimate, which on the top's long nets reads high: there it split 415
# nets of run 21 (2.69% of the top's instances changed with them).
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
  # repair_design leaves output ports alone: the first ECO revision on run
  # 22 kept 38 of them over the margin's limit and four over 110 ps
  # (eng7_ref_data[39] 112.3 ps from a BUFx2, scan_out[12] 111.4 ps at the
  # end of 26 um from a BUFx16f). Each gets a buffer halfway from its
  # driver, which then drives the port; the port's net keeps its name.
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set pin [sta::get_port_pin $port]
    if {[get_property $pin slew_max] <= $limit} continue
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {($dx + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
    set y [expr {($dy + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$tag_main -net $net -location [list $x $y] \
      -buffer_name eco_split_${round}_$split -net_name eco_split_${round}_$split
    puts [format "eco: port %s over %.1f ps, buffer at (%.1f, %.1f)" $name $limit $x $y]
    incr split
  }
  puts "eco: $split slow nets split"
}

# Cells of the layout: master and place of each
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
proc cell_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set nets [$inst getName] [signal_nets $inst]
  }
  return $nets
}

# New and resized cells against a snapshot are placed; the rest is
# locked meanwhile. The sites kept free beside port registers and slice
# input drivers are meant for these cells, so no padding is set here.
proc place_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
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
  return [llength $changed]
}

# Added, resized and moved cells against the base layout
proc count_changes {before base_cells} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set moved_only 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master location
    set same_master [expr {$master eq [[$inst getMaster] getName]}]
    if {!$same_master} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      if {$same_master} {
        incr moved_only
      }
    }
  }
  set removed 0
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set changed_cells [expr {$added + $resized + $moved_only}]
  puts "eco: $added added, $resized resized, $removed removed, $moved moved"
  puts [format "eco: %d of %d cells changed (%.2f%%)" $changed_cells $base_cells [expr {100.0 * $changed_cells / $base_cells}]]
}

# Every net of a new, resized or moved cell, and every net whose wires no
# longer reach its pins.
# A pin that the repair moved to a new net, on a cell that kept its place,
# had no access point while the cell's other nets kept their wires
# (DRT-1231 in the slice's ECO). Every signal net of such a cell but its
# clock is therefore routed again too. The slices are left out, since
# each has hundreds of pins.
# On a slice, only the nets at pins that changed are taken, since the
# repair can join a slice pin's net to another through a removed buffer
# (run 20's first repair stage left such a joined net open).
proc touched_nets {before pins_before} {
  set block [ord::get_db_block]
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
  return $touched
}

proc unroute {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
}

# Global route with the routing stage's settings: the layer above the
# top's is given with no capacity, and M5 to M7 keep their full capacity.
proc global_route_touched {tag} {
  global reports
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
  global_route -congestion_iterations 50 -congestion_report_file $reports/$tag.congestion.rpt -verbose
  global_connect
}

# The router can stop on a pin without an access point (DRT-1231), also
# on an instance that the change left alone. The wires of every signal
# net on that instance and on the cells beside it in its row are then
# taken off as well, and the route is run again. The slices are no such
# neighbours, and a stop on a slice's own pin ends the ECO.
proc detailed_route_touched {tag} {
  global reports
  set block [ord::get_db_block]
  set bottom $::env(MIN_ROUTING_LAYER)
  set top    $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $bottom-$top -clock M4-$top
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

# ----------------------------------------------------------------------
# First round: on the base revision's extracted wires
# ----------------------------------------------------------------------

repair_late_change 1
place_changed $before
count_changes $before $base_cells
report_late_change eco_repaired

set touched [touched_nets $before $pins_before]

# ECO_REROUTE=all (TOP_ECO_REROUTE in flow/eco.mk) routes every signal net
# but the clock's again, as the slice's ECO does since its touched nets
# stopped three times on DRT-1231. Run 20's change stopped so once with
# the touched nets alone, on u_xbar.queue[219]_reg/SE.
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    dict set touched [$net getName] $net
  }
} elseif {$::env(ECO_REROUTE) ne "touched"} {
  error "eco: ECO_REROUTE is '$::env(ECO_REROUTE)', not touched or all"
}
unroute $touched
global_route_touched eco

# ECO_STOP=global_route ends the run here with the repaired and globally
# routed database, so that the repair can be judged without the hours
# of a detailed route at the top.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  write_db $out/eco_global_route.odb
  puts "eco: stopped after global routing (ECO_STOP=global_route)"
  exit
}
set violations [detailed_route_touched eco]

# ----------------------------------------------------------------------
# Second round: on the first round's extracted wires
# ----------------------------------------------------------------------

# The first round repairs on estimates for the nets it changes, and its
# route can detour: in the base revision's run 20, net _00977_ was routed
# round a 220 um loop to two loads 5 um from their driver and read 403 ps,
# and hold at FF fell from +20.0 ps at the repair's estimate to +4.5 ps
# after the route. The same repair therefore runs again on the extracted
# wires of this route, and only the nets it touches are routed again.
# The first route is written and extracted in a process of its own
# (flow/extract.tcl), since extract_parasitics drops the router's patches
# from the wires of the session that runs it (base run 21: 24,824 M2
# minimum-area markers at sign-off).
if {$violations == 0} {
  write_db $out/eco_first.odb
  exec env EXTRACT_DB=$out/eco_first.odb EXTRACT_SPEF=$out/eco_first.spef \
    openroad -no_init -exit flow/extract.tcl > $out/logs/eco_first_extract.log 2>@1
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_first.spef
  }
  report_late_change eco_first_route
  set before_second [cell_places]
  set pins_before_second [cell_nets]
  repair_late_change 2
  if {[place_changed $before_second]} {
    set touched [touched_nets $before_second $pins_before_second]
    unroute $touched
    global_route_touched eco_second
    set violations [detailed_route_touched eco_second]
  }
}

# ----------------------------------------------------------------------
# Later rounds: slew that each route left
# ----------------------------------------------------------------------

# The second round's route can detour a net that it touched: in the build
# of commit 24e32de net22835, from a BUFx16f to two loads 20 um south,
# read 176.9 ps at SS after it, against 110 ps, and three other nets 110.1
# to 131.6 ps, as net14700 did after the base's repair stage (flow/eco.tcl,
# third round). Any data net or output port still over the margin's limit
# on a route's extraction is split once more, and only what that touches
# is routed again. One such round is not always the last: in the build of
# commit a359b79 the third round split 14 nets, and its route took
# net13906 (a BUFx5 to nine loads 55 um west, beside one of the new
# buffers) along M2 and M3, where it read 122.6 ps at SS. The rounds
# therefore go on, each on the extraction of the route before it, until
# one finds nothing to split, up to the sixth; whatever a last route
# leaves is judged by sign-off.
set later_rounds {3 second third 4 third fourth 5 fourth fifth 6 fifth sixth}
foreach {round input tag} $later_rounds {
  if {$violations != 0} break
  write_db $out/eco_$input.odb
  exec env EXTRACT_DB=$out/eco_$input.odb EXTRACT_SPEF=$out/eco_$input.spef \
    openroad -no_init -exit flow/extract.tcl > $out/logs/eco_${input}_extract.log 2>@1
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_$input.spef
  }
  report_late_change eco_${input}_route
  set before_round [cell_places]
  set pins_before_round [cell_nets]
  unset_case_analysis [get_ports scan_en]
  split_slow_nets $round
  read_repair_sdc
  if {![place_changed $before_round]} break
  set touched [touched_nets $before_round $pins_before_round]
  unroute $touched
  global_route_touched eco_$tag
  set violations [detailed_route_touched eco_$tag]
}
count_changes $before $base_cells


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
