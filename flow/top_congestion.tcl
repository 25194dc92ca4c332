# ----------------------------------------------------------------------
# top_congestion.tcl  Global route and channel usage of the top
# ----------------------------------------------------------------------

source flow/common.tcl

# On a placed database the global route is run here; on a routed one its
# own guides are measured.
set source [expr {[info exists ::env(CHANNELS_DB)] ? $::env(CHANNELS_DB) : "$out/4_place.odb"}]
open_stage $source
set routed [expr {[string match *6_route* $source] || [string match *7_final* $source]}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]

# Layer adjustments as in the routing stage
array set adjustment {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15 M8 1.0}
set_routing_layers -signal M2-M8 -clock M4-M8
foreach layer [array names adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment($layer)
}
# A few rip-up rounds only: what overflow is left shows where the
# floorplan is short of tracks, which is what this report is for.
if {!$routed} {
  global_route -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt \
    -allow_congestion -verbose
}

# ----------------------------------------------------------------------
# Channels by query
# ----------------------------------------------------------------------
proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

set a0 [box_of u_slice4]
set a1 [box_of u_slice3]
set a3 [box_of u_slice5]
set a4 [box_of u_slice6]
set a5 [box_of u_slice7]
set b0 [box_of u_slice0]
set b1 [box_of u_slice1]
set b2 [box_of u_slice2]
set a_low  [$a0 xMin]
set a_high [$a0 xMax]
set b_low  [$b0 xMin]
set b_high [$b0 xMax]

# name, direction of travel, x range, y range
set channels [list \
  [list B0-B1    horizontal $b_low  $b_high [$b0 yMax] [$b1 yMin]] \
  [list B1-B2    horizontal $b_low  $b_high [$b1 yMax] [$b2 yMin]] \
  [list B2-notch horizontal $b_low  $b_high [$b2 yMax] [$a3 yMin]] \
  [list A0-A1    horizontal $a_low  $a_high [$a0 yMax] [$a1 yMin]] \
  [list A1-A2    horizontal $a_low  $a_high [$a1 yMax] [$b2 yMin]] \
  [list A2-A3    horizontal $a_low  $a_high [$b2 yMax] [$a3 yMin]] \
  [list A3-A4    horizontal $a_low  $a_high [$a3 yMax] [$a4 yMin]] \
  [list A4-A5    horizontal $a_low  $a_high [$a4 yMax] [$a5 yMin]] \
  [list gap      vertical   $a_high $b_low  0          [$a3 yMin]]]

# ----------------------------------------------------------------------
# Usage across cut lines
# ----------------------------------------------------------------------
# Every 10 um along a channel, the nets whose guides cross the channel's
# cut there on a layer of the channel's direction are counted against the
# tracks of those layers inside the channel.
set layers(horizontal) {M2 M4 M6}
set layers(vertical)   {M3 M5 M7}

proc tracks_in {layer_name low high horizontal} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set count 0
  foreach position $positions {
    if {$position > $low && $position < $high} {
      incr count
    }
  }
  return $count
}

set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    lappend guides [list [$net getName] [[$guide getLayer] getName] [$guide getBox]]
  }
}

set report [open $reports/channels[expr {$routed ? "_routed" : ""}].rpt w]
puts $report [format "%-9s %-10s %7s %7s %7s %7s %7s %s" channel direction width_um tracks usable nets_max use_max "nets by layer at the worst cut"]
set overflow_boxes {}
foreach channel $channels {
  lassign $channel name direction low_along high_along low_across high_across
  set horizontal [expr {$direction eq "horizontal"}]
  if {!$horizontal} {
    lassign $channel name direction low_across high_across low_along high_along
  }
  set tracks 0
  set usable 0.0
  foreach layer $layers($direction) {
    set count [tracks_in $layer $low_across $high_across $horizontal]
    incr tracks $count
    set usable [expr {$usable + $count * (1 - $adjustment($layer))}]
  }
  set usable [expr {round($usable)}]

  # Guides inside the channel, as spans along it
  set spans {}
  foreach item $guides {
    lassign $item net layer box
    if {$layer ni $layers($direction)} continue
    if {$horizontal} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along_low along_high across_low across_high
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along_low along_high across_low across_high
    }
    if {$across_high <= $low_across || $across_low >= $high_across} continue
    if {$along_high < $low_along || $along_low > $high_along} continue
    lappend spans [list $along_low $along_high $layer $net]
  }

  set worst 0
  set worst_layers {}
  for {set cut [expr {$low_along + 5 * $dbu}]} {$cut < $high_along} {incr cut [expr {10 * $dbu}]} {
    array unset crossing
    foreach span $spans {
      lassign $span along_low along_high layer net
      if {$along_low <= $cut && $along_high >= $cut} {
        set crossing($layer,$net) 1
      }
    }
    set nets [llength [lsort -unique [lmap key [array names crossing] {lindex [split $key ,] 1}]]]
    if {$nets > $worst} {
      set worst $nets
      set worst_layers {}
      foreach layer $layers($direction) {
        lappend worst_layers "$layer [llength [array names crossing $layer,*]]"
      }
    }
  }
  set width [expr {($high_across - $low_across) / double($dbu)}]
  puts $report [format "%-9s %-10s %7.2f %7d %7d %7d %6.1f%% %s" $name $direction $width $tracks $usable \
                  $worst [expr {100.0 * $worst / max($usable, 1)}] [join $worst_layers ", "]]
}

# ----------------------------------------------------------------------
# Overflow left after the rip-up rounds, by area
# ----------------------------------------------------------------------
set areas $channels
lappend areas [list A2 horizontal 0 $b_low [$a1 yMax] [$a3 yMin]]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  set box [box_of $name]
  lappend areas [list "over $name" vertical [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
array set overflow {}
set total 0
if {!$routed && [file exists $reports/congestion.rpt]} {
  set handle [open $reports/congestion.rpt]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
            $line -> x1 y1 x2 y2 layer]} continue
    set x [expr {($x1 + $x2) / 2.0 * $dbu}]
    set y [expr {($y1 + $y2) / 2.0 * $dbu}]
    set where "elsewhere"
    foreach area $areas {
      lassign $area name direction x_low x_high y_low y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        set where $name
        break
      }
    }
    incr overflow($where,$layer)
    incr total
  }
  close $handle
}
puts $report "\noverflowing gcells after 10 rip-up rounds: $total"
foreach key [lsort [array names overflow]] {
  lassign [split $key ,] where layer
  puts $report [format "  %-16s %-3s %d" $where $layer $overflow($key)]
}
close $report

set handle [open $reports/channels[expr {$routed ? "_routed" : ""}].rpt]
puts [read $handle]
close $handle
