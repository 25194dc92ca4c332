# ----------------------------------------------------------------------
# top_cts_hook.tcl  Slice clock pins delayed to the registers' mean
# ----------------------------------------------------------------------

# Sourced by cts.tcl after the tree is built. The tree builder clocks each
# slice early by the largest insertion delay of its view, so the slice's
# registers arrive on average half the view's spread before the top's.
# Buffers on each slice's clock pin move that average onto the top's mean
# register arrival, which keeps the skew across both levels smallest.

# A buffer adds some 25 ps, so half of that is left.
set corner  [lindex $::env(CORNERS) 0]
set buffer  BUFx4_ASAP7_75t_$tag_main
set allowed 12.0

# Mean internal latency of the slice from its view, in ps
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

# Late arrival of the clock at a pin. Both corners are loaded, so the
# late figure is the slow corner's, like the view's figures above; the
# early one would mix in the fast corner.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean late arrival at the clock pins of the top's own registers
proc mean_clock_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "top_cts_hook: no register clock pins at the top"
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival]
puts [format "top_cts_hook: top registers' mean arrival %.1f ps, slice internal mean %.1f ps" \
  $target $internal]

foreach cell [get_cells u_slice*] {
  set name [get_name $cell]
  set pin  [get_pins $name/clk]
  set start [expr {[pin_arrival $pin] + $internal}]
  set added 0
  while {$target - ([pin_arrival $pin] + $internal) > $allowed && $added < 8} {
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
