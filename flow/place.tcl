# ----------------------------------------------------------------------
# place.tcl  Placement, scan stitching and design repair
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/3_pdn.odb

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# One tie cell for each constant pin, placed with its load
repair_tie_fanout -separation 0 [get_lib_pins $tie_low/L]
repair_tie_fanout -separation 0 [get_lib_pins $tie_high/H]

# A level's port buffers, placed with the rest
set port_buffers [expr {[info exists ::env(PORT_BUFFERS)] ? $::env(PORT_BUFFERS) : ""}]
if {$port_buffers ne ""} {
  source $port_buffers
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Level hooks: the top releases its edge registers here and stitches its
# chains by clock.
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
} else {
  source flow/scan_stitch.tcl
}
if {$port_buffers ne ""} {
  set ::port_buffers_to_pins 1
  source $port_buffers
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# scan_en is held constant in both modes, so repair sees neither its
# timing nor its slew, and would leave it one net of some 6,300 pins. It
# gets a tree by location instead: the loads are split at the median,
# along the wider side, until each group is small enough for one buffer,
# and so on for each level up to a single root.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

proc buffer_by_location {net limit cell prefix} {
  set dbu [[ord::get_db_block] getDefUnits]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  set index 0
  foreach group [split_by_location $loads $limit] {
    set pins [lmap load $group {lindex $load 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    incr index
  }
  return $index
}

set scan_enable [get_nets scan_en]
set levels {}
foreach {limit drive name} {32 4f leaf 8 8 trunk 8 12 branch 8 12 root} {
  lappend levels [buffer_by_location $scan_enable $limit BUFx${drive}_ASAP7_75t_$tag_main scan_en_$name]
}
puts "place: scan_en tree of [join [lreverse $levels] {, }] buffers from the root down"

global_connect
estimate_parasitics -placement
check_macros
check_supplies 0
check_constraints

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  report_stage 4_place_global
  write_db $out/4_place_global.odb
  exit
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Slew is repaired to 25% under the 150 ps limit, which leaves the later
# change to 110 ps on data nets mostly done.
repair_design -slew_margin 25 -cap_margin 10

keep_sites_for_hold
detailed_placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

report_stage 4_place
write_layout_boxes $reports/4_place.boxes
write_db $out/4_place.odb
