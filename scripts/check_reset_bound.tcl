# ----------------------------------------------------------------------
# check_reset_bound.tcl  Reset paths bounded from the pin, top
# ----------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/check_reset_bound.tcl with
# CHECK_SDC (functional mode) and CHECK_CORNERS in the environment, and
# either CHECK_DB, a layout, or CHECK_VERILOG and CHECK_TOP, a netlist,
# beside the flow's DESIGN, OUT, VT_LIST, MACROS, BLOCKS and BLOCK_VIEWS.
# Parasitics come from CHECK_SPEF where it is given. Without it a routed
# layout is extracted, and an unrouted layout is estimated, or a netlist
# timed with ideal wires, only with CHECK_ESTIMATE=1.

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
  puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

proc env_value {key} {
  return [expr {[info exists ::env($key)] ? $::env($key) : ""}]
}

# Each reset, and the outputs that it gates without a clock edge
set bound_ps 1111.0
set gated [dict create \
  rst_n   {bin0_ready bin1_ready eng0_ready eng1_ready eng2_ready eng3_ready eng4_ready eng5_ready eng6_ready eng7_ready} \
  presetn {apb_ready apb_slverr apb_irq}]
for {set bit 0} {$bit < 32} {incr bit} {
  dict lappend gated presetn "apb_rdata\[$bit\]"
}

# Paths reported for each endpoint. A report that holds this many may
# hide more, so it fails.
set path_limit 32

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach key {CHECK_SDC CHECK_CORNERS DESIGN OUT VT_LIST} {
  if {[env_value $key] eq ""} {
    item setup 0 "$key is not set"
    finish
  }
}
set db      [env_value CHECK_DB]
set verilog [env_value CHECK_VERILOG]
set spef    [env_value CHECK_SPEF]
set estimate [expr {[env_value CHECK_ESTIMATE] eq "1"}]
if {($db eq "") == ($verilog eq "")} {
  item setup 0 "give either CHECK_DB or CHECK_VERILOG with CHECK_TOP"
  finish
}
if {$verilog ne "" && [env_value CHECK_TOP] eq ""} {
  item setup 0 "CHECK_TOP is not set for $verilog"
  finish
}
foreach file [list $db $verilog $::env(CHECK_SDC)] {
  if {$file ne "" && ![file exists $file]} {
    item setup 0 "no file $file"
    finish
  }
}

# ----------------------------------------------------------------------
# Libraries, design and constraints
# ----------------------------------------------------------------------

source flow/common.tcl
read_libraries $::env(CHECK_CORNERS)

if {$db ne ""} {
  read_db $db
  set_parasitics_model
  set ::clock_tree_built 1
  puts "NOTE design: layout $db"
} else {
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  read_verilog $verilog
  link_design $::env(CHECK_TOP)
  set ::clock_tree_built 0
  puts "NOTE design: netlist $verilog"
}

read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
puts "NOTE sdc: $::env(CHECK_SDC)"

# The bound and every parsed time are in picoseconds.
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp {(?n)^\s*time\s+1ps\s*$} $units]} {
  item units 0 "reports are not in ps: [string trim $units]"
  finish
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set routed 0
if {$db ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  item parasitics 1 "read from $spef"
} elseif {$spef ne ""} {
  item parasitics 0 "no SPEF $spef"
  finish
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  item parasitics 1 "extracted from the routed layout"
} elseif {$estimate && $db ne ""} {
  estimate_parasitics -placement
  puts "NOTE parasitics: placement estimate on an unrouted layout, not a sign-off figure"
} elseif {$estimate} {
  puts "NOTE parasitics: none, the netlist is timed with ideal wires, not a sign-off figure"
} else {
  item parasitics 0 "no SPEF is given and the design is not routed"
  finish
}

# ----------------------------------------------------------------------
# Reset paths
# ----------------------------------------------------------------------

# Judges the report of every path from the reset port to one endpoint.
# The reset may be timed against several clocks, and each path must be
# met. A path's bound from the pin is its required time, without the
# library's setup or recovery time, less the reset's start at the port
# (the input external delay), so the output delay of a port counts
# against it. Every path of at least one clock must be bounded to at most
# bound_ps. Returns {ok text}.
proc judge {report reset endpoint} {
  global bound_ps path_limit
  set number {(-?[0-9]+\.[0-9]+)}
  set paths {}
  set path {}
  set unparsed {}
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path [dict create start $name library 0.0 kind clocked \
                  clock [expr {[regexp {clocked by (\S+)\)} $rest -> clock] ? $clock : "none"}]]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
      dict set path group $name
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+input external delay\$" $line -> delay time]} {
      dict set path start_time $time
    } elseif {[regexp "^\\s*$number\\s+$number\\s+max_delay\$" $line -> delay time]} {
      dict set path kind "max delay"
    } elseif {[regexp "^\\s*$number\\s+$number\\s+output external delay\$" $line -> delay time]} {
      dict set path output_delay [expr {-$delay}]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+library (setup|recovery) time\$" $line -> delay time check]} {
      dict set path library $delay
    } elseif {[regexp "^\\s*$number\\s+data required time\$" $line -> time]} {
      if {![dict exists $path required]} {
        dict set path required $time
      }
    } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack state]} {
      dict set path slack $slack
    } elseif {[regexp {input external delay|output external delay|max_delay|library|required|slack} $line]} {
      lappend unparsed [string trim $line]
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }

  if {[llength $unparsed]} {
    return [list 0 "unparsed report line '[lindex $unparsed 0]'"]
  }
  if {![llength $paths]} {
    return [list 0 "no path from $reset"]
  }
  if {[llength $paths] >= $path_limit} {
    return [list 0 "$path_limit paths or more, not all judged"]
  }

  # Widest bound of each clock that the reset starts on
  set widest [dict create]
  set counts [dict create]
  set worst_slack ""
  foreach path $paths {
    foreach key {start end group} {
      if {![dict exists $path $key]} {
        return [list 0 "unparsed report, a path without its $key"]
      }
    }
    set end [string map {\\ ""} [dict get $path end]]
    if {[dict get $path start] ne $reset || ($end ne $endpoint && [string first "$end/" $endpoint] != 0)} {
      return [list 0 "a path from [dict get $path start] to $end in the report"]
    }
    foreach key {start_time required slack} {
      if {![dict exists $path $key]} {
        return [list 0 "unparsed report or unconstrained, a path in group [dict get $path group] without its [string map {_ " "} $key]"]
      }
    }
    set clock [dict get $path clock]
    set bound [expr {[dict get $path required] - [dict get $path library] - [dict get $path start_time]}]
    set slack [dict get $path slack]
    set kind [expr {[dict get $path kind] eq "max delay" ? "max delay" : "path group [dict get $path group]"}]
    set output_delay [expr {[dict exists $path output_delay] ? [dict get $path output_delay] : 0.0}]
    set text [format "%s start, %s, output delay %.1f ps, %.1f ps from the pin" $clock $kind $output_delay $bound]
    if {$slack < 0} {
      return [list 0 [format "slack %.1f ps, %s" $slack $text]]
    }
    if {![dict exists $widest $clock] || $bound > [lindex [dict get $widest $clock] 0]} {
      dict set widest $clock [list $bound $text]
    }
    dict incr counts $clock
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }

  # The clock whose widest bound is the least bounds every path, if it
  # starts as many paths as any other clock
  set best ""
  dict for {clock figures} $widest {
    if {$best eq "" || [lindex $figures 0] < [lindex $best 0]} {
      set best $figures
      set best_clock $clock
    }
  }
  set count "[llength $paths] [expr {[llength $paths] == 1 ? "path" : "paths"}]"
  if {[dict get $counts $best_clock] < [tcl::mathfunc::max {*}[dict values $counts]]} {
    return [list 0 "$count, fewer of them on $best_clock than on another clock, not all judged"]
  }
  if {[lindex $best 0] > $bound_ps + 0.05} {
    return [list 0 "$count, none bounded to [format %.0f $bound_ps] ps on one clock, the least widest [lindex $best 1]"]
  }
  return [list 1 [format "%s, widest %s, worst slack %.1f ps" $count [lindex $best 1] $worst_slack]]
}

# An output that the netlist ties to a constant has no path from any
# input, so it has no reset path to bound: synthesis ties the reserved
# bits of apb_rdata low, through the port buffer. Returns "value chain"
# when the port's net is driven, through buffers and inverters only
# (by their Liberty functions), by a cell with no input whose Liberty
# function is a constant, and an empty list for any other driver: a
# second driver, an input port, a gate or no driver at all.
proc tied_constant {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  set invert 0
  set chain {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] in {INPUT INOUT}} {
        return {}
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return {}
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set lib_pin [lindex [get_lib_pins -quiet */$master/[[$driver getMTerm] getName]] 0]
    if {$lib_pin eq ""} {
      return {}
    }
    set function [$lib_pin function]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
    lappend chain "$master [$inst getName]"
    if {![llength $inputs] && $function in {0 1}} {
      return [list [expr {$function ^ $invert}] [join [lreverse $chain] " through "]]
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set input [lindex $inputs 0]
    set pin [[$input getMTerm] getName]
    if {$function eq "!$pin"} {
      set invert [expr {!$invert}]
    } elseif {$function ne $pin} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

dict for {reset outputs} $gated {
  set port [get_ports -quiet $reset]
  if {![llength $port]} {
    item reset_bound/$reset 0 "no port $reset"
    continue
  }

  # The gated outputs first, then every other endpoint in its fanout
  set endpoints [dict create]
  foreach name $outputs {
    dict set endpoints $name [get_ports -quiet $name]
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name $pin
    }
  }
  puts "NOTE reset_bound/$reset: [dict size $endpoints] endpoints, [llength $outputs] of them gated outputs"

  dict for {name endpoint} $endpoints {
    if {![llength $endpoint]} {
      item reset_bound/$reset/$name 0 "no port $name"
      continue
    }
    sta::redirect_string_begin
    report_checks -from $port -to $endpoint -path_delay max -unconstrained \
      -group_path_count $path_limit -endpoint_path_count $path_limit -digits 3
    set report [sta::redirect_string_end]
    lassign [judge $report $reset [string map {\\ ""} $name]] ok text
    if {!$ok && $text eq "no path from $reset" && $name in $outputs} {
      set tied [tied_constant $name]
      if {[llength $tied]} {
        lassign $tied value chain
        set ok 1
        set text "no path from $reset: constant $value from $chain, no path to bound"
      }
    }
    item reset_bound/$reset/$name $ok $text
    if {!$ok} {
      puts $report
    }
  }
}

finish
