# ----------------------------------------------------------------------
# top_cts_hook.tcl  Top leaves balanced, slice clock pins delayed
# ----------------------------------------------------------------------

# Sourced by cts.tcl after the tree is built. Run 13 read 199 ps of skew
# across both levels at SS. The top's registers mostly arrived within
# 636 to 672 ps, but a few leaves came 50 to 170 ps later: the tree builder
# had placed their drivers far away, and repair_clock_nets then strung up
# to six repeaters on the long nets, after the tree was balanced. Such a
# late leaf buffer is moved onto a nearby tree net of the right arrival
# and its dead repeaters are removed, and an early leaf gets a buffer in
# front of its registers. The slices' clock pins are then delayed so
# that their registers, at the view's mean insertion delay inside, meet
# the top's mean.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# Nets of the core clock's tree, each with the clock gate above it (or
# none), and the tree's sink pins
proc core_tree {} {
  set nets {}
  set sinks {}
  set pending [list [list [get_nets clk] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate
    lappend nets $item
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$out ne ""} {
          lappend pending [list $out [expr {[string match ICG* $master] ? [get_full_name $cell] : $gate}]]
        }
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $nets $sinks]
}

proc mean_of {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc top_register_mean {} {
  lassign [core_tree] nets sinks
  set times {}
  foreach sink $sinks {
    if {[string match u_slice* [get_full_name $sink]]} continue
    lappend times [get_property $sink arrival_max_rise]
  }
  return [mean_of $times]
}

# Tree and repeater buffers left driving nothing, up the chain
proc remove_dead_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {![regexp {^(wire|clkbuf)} [$inst getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Register tree against the slices
# ----------------------------------------------------------------------

# The slices hang on the tree builder's macro tree and the registers on a
# tree of their own below it. In run 17's first tree the far slices' registers
# came up to 47 ps after the top's mean, which no delay at a slice pin can
# mend, so the root of the register tree is delayed until the latest slice
# lies within 8 ps of the registers' mean.
set corner [lindex $::env(CORNERS) 0]
set handle [open $::env(BLOCK_VIEWS)/tdu_slice_$corner.lib]
set view [read $handle]
close $handle
set internal {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $view -> value]} {
    error "top_cts_hook: no $kind on the slice's clock pin in its $corner view"
  }
  lappend internal $value
}
set internal [expr {([lindex $internal 0] + [lindex $internal 1]) / 2}]

proc latest_slice {internal} {
  set latest 0.0
  foreach pin [get_pins u_slice*/clk] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $internal)}]
  }
  return $latest
}

set register_root [get_pins -quiet clkbuf_regs_0_clk/A]
if {$register_root eq ""} {
  error "top_cts_hook: no register tree root clkbuf_regs_0_clk"
}
lassign [pin_xy $register_root] root_x root_y
set root_delays 0
while {[latest_slice $internal] - [top_register_mean] > 8.0 && $root_delays < 6} {
  set name register_root_delay_[incr root_delays]
  set gap [expr {[latest_slice $internal] - [top_register_mean]}]
  set buffer [expr {$gap > 20.0 ? "BUFx4_ASAP7_75t_$tag_main" : "BUFx2_ASAP7_75t_$tag_main"}]
  insert_buffer -buffer_cell $buffer -load_pins [get_pins clkbuf_regs_0_clk/A] \
    -location [list [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]] \
    -buffer_name $name -net_name $name
  estimate_parasitics -placement
}
puts [format "top_cts_hook: latest slice %.1f ps, registers' mean %.1f ps after %d root delays" \
  [latest_slice $internal] [top_register_mean] $root_delays]

# ----------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------

# A leaf is a tree net that drives registers. Candidates are ungated tree
# nets whose driver lies within 150 um of the late leaf's buffer and whose
# arrival, with 0.3 ps a micron of new wire, misses what the leaf needs by
# at most half its error and 40 ps; the best fit, nearer ones first, is
# taken. In run 17's first tree a choice with no such bound put one leaf
# 130 ps early, and in run 18 a bound of 60 um and 15 ps left 30 registers
# at the south edge 130 ps late. Dummy loads drive nothing and stay.
# A tree net takes at most one leaf a round, since its arrival is read
# before the move: in run 20's first tree, 30 leaves went onto one net
# at 649 ps in one round and their 284 registers then arrived at 842 ps,
# 108 ps after the mean.
set late_limit 20.0
for {set round 1} {$round <= 6} {incr round} {
  set target [top_register_mean]
  lassign [core_tree] nets sinks
  set candidates {}
  foreach item $nets {
    lassign $item net gate
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || $gate ne ""} continue
    lappend candidates [list $net [get_property $driver arrival_max_rise] {*}[pin_xy $driver]]
  }
  set moved 0
  foreach item $nets {
    lassign $item net gate
    if {$gate ne ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set leaf_cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $leaf_cell ref_name]]} continue
    set times {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^(BUF|INV|ICG|tdu_slice)} [get_property [get_cells -of_objects $load] ref_name]]} continue
      lappend times [get_property $load arrival_max_rise]
    }
    if {![llength $times]} continue
    set error [expr {[mean_of $times] - $target}]
    if {$error <= $late_limit} continue

    set input [get_pins -of_objects $leaf_cell -filter "direction == input"]
    set wanted [expr {[get_property $input arrival_max_rise] - $error}]
    lassign [pin_xy $input] x y
    set best ""
    set best_cost 1e18
    foreach candidate $candidates {
      lassign $candidate other time other_x other_y
      if {[get_full_name $other] eq [get_full_name $net]} continue
      set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
      set miss [expr {abs($time + 0.3 * $distance - $wanted)}]
      if {$distance > 150.0 || $miss > min(40.0, $error / 2)} continue
      set cost [expr {$miss + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} continue
    set candidates [lsearch -all -inline -not -exact $candidates $best]
    set iterm [sta::sta_to_db_pin $input]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [lindex $best 0]]
    puts [format "top_cts_hook: leaf %s %.1f ps late, moved onto %s (%.1f ps)" \
      [get_full_name $leaf_cell] $error [get_full_name [lindex $best 0]] [lindex $best 1]]
    incr moved
  }
  set removed [remove_dead_buffers]
  estimate_parasitics -placement
  puts [format "top_cts_hook: round %d, registers' mean %.1f ps, %d late leaves moved, %d repeaters removed" \
    $round $target $moved $removed]
  if {$moved == 0} break
}

# ----------------------------------------------------------------------
# Late subtrees
# ----------------------------------------------------------------------

# A late subtree is a tree net whose registers below all arrive more than
# the late limit after the mean. In run 20's second tree, 85 registers at
# the south edge arrived 113 ps late below a chain of three repeaters
# that repair_clock_nets strung from y = 130 um down the column gap, and no
# leaf of theirs had a tree net of the right arrival within 150 um. The
# highest late net of such a subtree is moved instead, by the same rule
# as a leaf, onto a net outside the subtree within 200 um. Only subtrees
# 40 ps late or more move, in two rounds: with the leaves' 20 ps and three
# rounds, run 20's third tree moved 87 subtrees, each move loading its new
# net, and its registers spread from 658 to 799 ps.
set subtree_limit 40.0
proc tree_parents {} {
  set parents [dict create]
  set pending [list [get_nets clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} continue
      set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$out eq "" || $out eq "NULL"} continue
      dict set parents [get_full_name $out] [get_full_name $net]
      lappend pending $out
    }
  }
  return $parents
}

for {set round 1} {$round <= 2} {incr round} {
  set target [top_register_mean]
  lassign [core_tree] nets sinks
  set parents [tree_parents]
  # Earliest and mean arrival of the registers below each net
  set earliest [dict create]
  set sum [dict create]
  set count [dict create]
  foreach sink $sinks {
    if {[string match u_slice* [get_full_name $sink]]} continue
    set time [get_property $sink arrival_max_rise]
    set net [get_full_name [get_nets -of_objects $sink]]
    while {$net ne ""} {
      if {![dict exists $earliest $net] || $time < [dict get $earliest $net]} {
        dict set earliest $net $time
      }
      dict incr count $net
      dict set sum $net [expr {[expr {[dict exists $sum $net] ? [dict get $sum $net] : 0.0}] + $time}]
      set net [expr {[dict exists $parents $net] ? [dict get $parents $net] : ""}]
    }
  }
  set late [dict create]
  dict for {net time} $earliest {
    if {$time - $target > $subtree_limit} {
      dict set late $net 1
    }
  }
  set candidates {}
  foreach item $nets {
    lassign $item net gate
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || $gate ne ""} continue
    lappend candidates [list $net [get_property $driver arrival_max_rise] {*}[pin_xy $driver]]
  }
  set moved 0
  foreach item $nets {
    lassign $item net gate
    if {$net eq "NULL"} continue
    set name [get_full_name $net]
    if {$gate ne "" || ![dict exists $late $name]} continue
    set parent [expr {[dict exists $parents $name] ? [dict get $parents $name] : ""}]
    if {$parent ne "" && [dict exists $late $parent]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set head [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $head ref_name]]} continue
    set error [expr {[dict get $sum $name] / [dict get $count $name] - $target}]
    set input [get_pins -of_objects $head -filter "direction == input"]
    set wanted [expr {[get_property $input arrival_max_rise] - $error}]
    lassign [pin_xy $input] x y
    set best ""
    set best_cost 1e18
    foreach candidate $candidates {
      lassign $candidate other time other_x other_y
      set other_name [get_full_name $other]
      # Not the net itself nor one below it
      set below 0
      for {set up $other_name} {$up ne ""} {set up [expr {[dict exists $parents $up] ? [dict get $parents $up] : ""}]} {
        if {$up eq $name} {
          set below 1
          break
        }
      }
      if {$below || $other_name eq $parent} continue
      set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
      set miss [expr {abs($time + 0.3 * $distance - $wanted)}]
      if {$distance > 200.0 || $miss > min(40.0, $error / 2)} continue
      set cost [expr {$miss + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts [format "top_cts_hook: subtree %s %.1f ps late, %d registers, no net within reach" \
        $name $error [dict get $count $name]]
      continue
    }
    set candidates [lsearch -all -inline -not -exact $candidates $best]
    set iterm [sta::sta_to_db_pin $input]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [lindex $best 0]]
    puts [format "top_cts_hook: subtree %s %.1f ps late, %d registers, %s moved onto %s (%.1f ps)" \
      $name $error [dict get $count $name] [get_full_name $head] [get_full_name [lindex $best 0]] [lindex $best 1]]
    incr moved
  }
  set removed [remove_dead_buffers]
  estimate_parasitics -placement
  puts [format "top_cts_hook: round %d, registers' mean %.1f ps, %d late subtrees moved, %d repeaters removed" \
    $round $target $moved $removed]
  if {$moved == 0} break
}

# ----------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------

set early_limit 12.0
set early_delays 0
for {set round 1} {$round <= 5} {incr round} {
  set target [top_register_mean]
  lassign [core_tree] nets sinks
  set padded 0
  foreach item $nets {
    set net [lindex $item 0]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set registers {}
    set times {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^(BUF|INV|ICG|tdu_slice)} [get_property [get_cells -of_objects $load] ref_name]]} continue
      lappend registers $load
      lappend times [get_property $load arrival_max_rise]
    }
    if {![llength $registers]} continue
    if {[mean_of $times] - $target >= -$early_limit} continue
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $master]} {
      set master BUFx4_ASAP7_75t_$tag_main
    }
    set xs [lmap load $registers {lindex [pin_xy $load] 0}]
    set ys [lmap load $registers {lindex [pin_xy $load] 1}]
    set name top_leaf_delay_[incr early_delays]
    insert_buffer -buffer_cell $master -net $net -load_pins $registers \
      -location [list [expr {[mean_of $xs] / $dbu}] [expr {[mean_of $ys] / $dbu}]] \
      -buffer_name $name -net_name $name
    incr padded
  }
  estimate_parasitics -placement
  puts [format "top_cts_hook: round %d, registers' mean %.1f ps, %d early leaves delayed" $round $target $padded]
  if {$padded == 0} break
}

# ----------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------

# A BUFx4 adds some 25 ps and a BUFx2 some 15, so up to 8 ps is left.
set allowed 8.0

# Late arrival of the clock at a pin. Both corners are loaded, so the
# late figure is the slow corner's, like the view's figures above; the
# early one would mix in the fast corner.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The target is the mean of the core clock's registers: run 13 counted
# the APB registers in, some 290 ps early, and set its slices early.
set target [top_register_mean]
puts [format "top_cts_hook: top registers' mean arrival %.1f ps, slice internal mean %.1f ps" \
  $target $internal]

foreach cell [get_cells u_slice*] {
  set name [get_name $cell]
  set pin  [get_pins $name/clk]
  set start [expr {[pin_arrival $pin] + $internal}]
  set added 0
  while {[set gap [expr {$target - ([pin_arrival $pin] + $internal)}]] > $allowed && $added < 10} {
    set buffer [expr {$gap > 20.0 ? "BUFx4_ASAP7_75t_$tag_main" : "BUFx2_ASAP7_75t_$tag_main"}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDefUnits]
    insert_buffer -buffer_cell $buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_$added
    incr added
    estimate_parasitics -placement
  }
  puts [format "top_cts_hook: %s registers %.1f -> %.1f ps with %d buffers" \
    $name $start [expr {[pin_arrival $pin] + $internal}] $added]
}

lassign [core_tree] nets sinks
set times {}
foreach sink $sinks {
  if {[string match u_slice* [get_full_name $sink]]} continue
  lappend times [get_property $sink arrival_max_rise]
}
puts [format "top_cts_hook: top registers %.1f to %.1f ps, slices %.1f to %.1f ps with their internal mean" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [tcl::mathfunc::min {*}[lmap pin [get_pins u_slice*/clk] {expr {[get_property $pin arrival_max_rise] + $internal}}]] \
  [tcl::mathfunc::max {*}[lmap pin [get_pins u_slice*/clk] {expr {[get_property $pin arrival_max_rise] + $internal}}]]]
