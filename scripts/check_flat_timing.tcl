# ----------------------------------------------------------------------
# check_flat_timing.tcl  Flat timing across both levels, one corner
# ----------------------------------------------------------------------

# Usage: sta -no_init -exit scripts/check_flat_timing.tcl with FLAT_TOP,
# FLAT_NETLISTS (blocks first), FLAT_SPEF, FLAT_BLOCK_SPEF (may be empty),
# FLAT_BLOCK (block module), FLAT_SDC, FLAT_CORNER, VT_LIST and MACROS in
# the environment.

set failures 0

proc item {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "SESSION FAIL: $failures items" : "SESSION PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

set corner    $::env(FLAT_CORNER)
set skew_max  100.0

# ----------------------------------------------------------------------
# Libraries, netlists, constraints
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212 1111 1140
foreach vt $::env(VT_LIST) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
puts "NOTE sdc: $::env(FLAT_SDC)"
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics: the level's own, and each block instance's under its path
# ----------------------------------------------------------------------

read_spef $::env(FLAT_SPEF)
set block_spef [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]
set instances 0
if {$block_spef ne ""} {
  foreach inst [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {
    read_spef -path [get_full_name $inst] $block_spef
    incr instances
  }
}
puts "NOTE parasitics/$corner: $::env(FLAT_SPEF)[expr {$instances ? ", $block_spef under $instances block instances" : ""}]"

# Nets without parasitics are timed as ideal wires. Drivers that drive
# nothing (dummy clock loads, unused SRAM outputs, unread inputs) do not
# count.
proc drives_a_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[drives_a_load $name]} {
    lappend missing $name
  } else {
    incr dangling
  }
}
if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> none partly]} {
  item annotation/$corner [expr {[llength $missing] == 0 && $partly == 0}] \
    "[llength $missing] loaded drivers without parasitics, $partly partly annotated, $dangling drive nothing [lrange $missing 0 4]"
} else {
  item annotation/$corner 0 "unreadable annotation report"
}

# ----------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------

foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  item $name/$corner [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  if {$worst < 0} {
    report_checks -path_delay $side -group_path_count 3 -digits 1
  }
}

# ----------------------------------------------------------------------
# Core clock latency and skew, every register and SRAM on clk
# ----------------------------------------------------------------------

# Latency of each clock pin midway between its early and late arrival.
set latencies {}
set untimed {}
foreach pin [all_registers -clock clk -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e9} {
    lappend untimed [get_full_name $pin]
    continue
  }
  lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {![llength $latencies]} {
  item clock_skew/$corner 0 "no register clock pin carries clk"
  item insertion_delay/$corner 0 "no register clock pin carries clk"
  finish
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] low low_pin
lassign [lindex $latencies end] high high_pin
set sum 0.0
set own_sum 0.0
set own 0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
  if {$block_spef ne "" && [string first / [lindex $entry 1]] == [string last / [lindex $entry 1]]} {
    set own_sum [expr {$own_sum + [lindex $entry 0]}]
    incr own
  }
}
set mean [expr {$sum / [llength $latencies]}]
set levels ""
if {$own > 0 && $own < [llength $latencies]} {
  set levels [format ", top's own %.1f ps over %d pins, slices' %.1f ps" [expr {$own_sum / $own}] $own \
                [expr {($sum - $own_sum) / ([llength $latencies] - $own)}]]
}
item insertion_delay/$corner 1 [format "%.1f to %.1f ps, mean %.1f ps over %d clock pins%s" \
  $low $high $mean [llength $latencies] $levels]
item clock_skew/$corner [expr {$high - $low <= $skew_max && ![llength $untimed]}] \
  [format "%.1f ps (limit %.0f), earliest %s, latest %s, %d clock pins without arrival %s" \
     [expr {$high - $low}] $skew_max $low_pin $high_pin [llength $untimed] [lrange $untimed 0 4]]

finish
