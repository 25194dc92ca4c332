# ----------------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock pins, post-tree repair
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/4_place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked SRAMs
# well before the registers. Their clock pins leave the net while the
# tree is built and join the register tree afterwards. Hardened blocks
# at the top stay sinks, balanced by their own insertion delay.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# Clock gates at the main Vt and double drive: the RTL's RVT x1 gate
# left its small branches the latest of the tree.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_$tag_main]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -repair_clock_nets

# The gates' own tree had nets spanning over 100 um from one buffer, with
# 156 ps of slew at its leaf buffers: long clock wires get repeaters.
repair_clock_nets -max_wire_length 50

# A level's own adjustment of the built tree (the top delays its slices'
# clock pins to its registers' mean arrival)
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------
# Tree measurement
# ----------------------------------------------------------------------

# Late arrival of the clock's rising edge at a pin, slow corner, in ps
proc late_arrival {pin} {
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list clk [lindex $::env(CORNERS) 0] rise]
  return [expr {[dict exists $edges $key] ? [dict get $edges $key] * 1e12 : ""}]
}

proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
}

# Sink pins and nets below a net, through tree buffers and inverters
proc walk_tree {net} {
  set sinks {}
  set nets [list $net]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      # Dummy loads of the tree builder drive nothing
      set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$out eq ""} continue
      lassign [walk_tree $out] more_sinks more_nets
      lappend sinks {*}$more_sinks
      lappend nets {*}$more_nets
    } else {
      lappend sinks $load
    }
  }
  return [list $sinks $nets]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

lassign [walk_tree [get_nets clk]] root_sinks tree_nets
set registers {}
set gates {}
foreach sink $root_sinks {
  if {[string match ICG* [get_property [get_cells -of_objects $sink] ref_name]]} {
    lappend gates $sink
  } else {
    lappend registers $sink
  }
}
set target [mean_arrival $registers]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# Each SRAM joins the ungated tree net nearby whose arrival, plus about
# 10 ps for the SRAM's own wire and pin load, is nearest the registers'
# mean, so that the SRAMs are clocked with the registers. A net takes one
# SRAM at most, because two SRAM clock pins and ten flops on one BUFx8
# leaf exceed sign-off's clock slew limit of 60 ps at TT.
set candidates {}
foreach net $tree_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set time [late_arrival $driver]
  if {$time ne ""} {
    lappend candidates [list $net $time {*}[pin_location $driver]]
  }
}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net time net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > 40.0} continue
    set cost [expr {abs($time + 10.0 - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best net time net_x net_y
  $iterm connect [sta::sta_to_db_net $net]
  set candidates [lsearch -all -inline -not -exact $candidates $best]
  puts [format "cts: %s/clk on %s, arrival %.1f ps, %.1f um away" [[$iterm getInst] getName] \
    [get_full_name $net] $time [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------

# The tree builder puts the clock gates on a tree of their own and meets
# the register tree only coarsely: whole gated branches of the reader
# landed 30 ps before the ungated registers. Each branch is measured at
# its registers against the ungated registers' mean, and an early one
# gets delay buffers in front of its gate, about 15 ps each.
estimate_parasitics -placement
sta::worst_slack_cmd max
set early {}
foreach gate_pin $gates {
  set gate [get_cells -of_objects $gate_pin]
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set error [expr {[mean_arrival [lindex [walk_tree $gated] 0]] - $target}]
  if {$error < -8.0} {
    lappend early [list $gate_pin [expr {round(-$error / 15.0)}]]
  }
}
set delays 0
foreach item $early {
  lassign $item gate_pin count
  lassign [pin_location $gate_pin] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr delays]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$tag_main -load_pins $gate_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name $name
  }
}
puts [format "cts: ungated registers at %.1f ps (late, slow corner); %d early gates got %d delay buffers" \
  $target [llength $early] $delays]

# ----------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------

# The gated branches still came out later than the ungated registers
# (slice run r2: ungated mean 299 ps, gated groups 324 to 338 ps), which
# delay ahead of a gate cannot mend. A leaf net whose sinks arrive more
# than 12 ps before the mean of all registers gets a copy of its driver
# in front of its sinks, up to three rounds.
proc leaf_nets {nets} {
  set leaves {}
  foreach net $nets {
    set sinks {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^(BUF|INV|ICG)} [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

if {$blocks eq ""} {
  set leaf_delays 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    lassign [walk_tree [get_nets clk]] all_sinks all_nets
    set registers_now {}
    foreach sink $all_sinks {
      if {[string match ICG* [get_property [get_cells -of_objects $sink] ref_name]]} {
        set gated [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $sink] \
          -filter "direction == output"]]
        lassign [walk_tree $gated] gated_sinks gated_nets
        lappend registers_now {*}$gated_sinks
        lappend all_nets {*}$gated_nets
      } else {
        lappend registers_now $sink
      }
    }
    set all_mean [mean_arrival $registers_now]
    set padded 0
    foreach leaf [leaf_nets $all_nets] {
      lassign $leaf net sinks
      set error [expr {[mean_arrival $sinks] - $all_mean}]
      if {$error >= -12.0} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} continue
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match BUF* $master]} {
        set master BUFx4_ASAP7_75t_$tag_main
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $sinks {
        lassign [pin_location $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name clock_leaf_delay_[incr leaf_delays]
      insert_buffer -buffer_cell $master -load_pins $sinks \
        -location [list [expr {$sum_x / [llength $sinks] / $dbu}] [expr {$sum_y / [llength $sinks] / $dbu}]] \
        -buffer_name $name -net_name $name
      incr padded
    }
    puts [format "cts: round %d, registers' mean %.1f ps, %d early leaf nets delayed" $round $all_mean $padded]
    if {$padded == 0} break
  }
}

# ----------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets

keep_sites_for_hold
detailed_placement
estimate_parasitics -placement

# Hold is repaired with a margin that covers the later rise of the hold
# uncertainty from 5 to 10 ps.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_clock_slew $reports/5_cts.clock_slew.rpt
report_clock_skew -setup -digits 1 > $reports/5_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/5_cts.skew.rpt
report_check_types -max_slew -violators -digits 1 > $reports/5_cts.slew.rpt
write_db $out/5_cts.odb
