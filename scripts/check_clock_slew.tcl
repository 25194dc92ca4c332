# ----------------------------------------------------------------------
# check_clock_slew.tcl  Clock tree slew at one corner and mode
# ----------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/check_clock_slew.tcl with
# CHECK_DB, CHECK_SDC, CHECK_MODE, CHECK_CORNER and CHECK_SPEF (may be
# empty) in the environment, beside the flow's DESIGN, OUT, VT_LIST,
# MACROS, BLOCKS and BLOCK_VIEWS. Without a SPEF a routed layout is
# extracted; an unrouted one is estimated only with CHECK_ESTIMATE=1.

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

foreach key {CHECK_DB CHECK_SDC CHECK_MODE CHECK_CORNER DESIGN OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    item setup 0 "$key is not set"
    finish
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    item setup 0 "no file $file"
    finish
  }
}

set limit_ps 80.0
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set tag      $mode/$corner

# ----------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------

source flow/common.tcl
read_libraries $corner
read_db $::env(CHECK_DB)
set_parasitics_model
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "NOTE sdc: $::env(CHECK_SDC)"

# The tree is built: every clock is timed through it, whether or not the
# SDC says so, since an ideal clock reports its ideal slew at every pin.
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
set_propagated_clock [all_clocks]
if {[llength $ideal]} {
  puts "NOTE $tag: the SDC leaves $ideal ideal; propagated here"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  item parasitics/$tag 1 "read from $spef"
} elseif {$spef ne ""} {
  item parasitics/$tag 0 "no SPEF $spef"
  finish
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  item parasitics/$tag 1 "extracted from the routed layout"
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)} {
  estimate_parasitics -placement
  puts "NOTE parasitics/$tag: placement estimate on an unrouted layout, not a sign-off figure"
} else {
  item parasitics/$tag 0 "layout is not routed and no SPEF is given"
  finish
}

# ----------------------------------------------------------------------
# Clock tree by connectivity
# ----------------------------------------------------------------------

# From each clock source port through buffers, inverters, muxes and clock
# gates (entered at CLK) to the clock pins of registers, SRAMs and
# hardened blocks. Every pin on a visited net is measured.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set queue {}
foreach name [lsort -unique $sources] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    item tree/$tag 0 "clock source $name is not a connected port"
    finish
  }
  lappend queue [$bterm getNet]
}

set visited [dict create]
set clock_pins [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      dict set clock_pins [$inst getName] $pin
      continue
    }
    if {[string match ICG* [$master getName]] && $pin ne "CLK"} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

# Every register, SRAM and block must hang on the tree at its clock pin.
set expected 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isBlock] || [$master isSequential]) || [string match ICG* [$master getName]]} continue
  incr expected
  set name [$inst getName]
  if {![dict exists $clock_pins $name] || [dict get $clock_pins $name] ni {CLK clk}} {
    lappend missing $name
  }
}
item tree/$tag [expr {$expected > 0 && [llength $missing] == 0}] \
  "[expr {$expected - [llength $missing]}] of $expected register, SRAM and block clock pins on [dict size $visited] clock nets [lrange $missing 0 4]"

# Every driver on the tree must carry parasitics from the SPEF or the
# extraction; an unannotated net would read as an ideal wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ ""} $name] 1
  }
}
set bare {}
foreach net_name [dict keys $visited] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] && [dict exists $unannotated [string map {\\ ""} $name]]} {
      lappend bare $name
    }
  }
}
item annotation/$tag [expr {[llength $bare] == 0}] "[llength $bare] tree drivers without parasitics [lrange $bare 0 4]"

# ----------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------

set pins 0
set worst 0.0
set worst_pin ""
set over {}
set untimed {}
foreach net_name [dict keys $visited] {
  set net [$block findNet $net_name]
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  foreach name $names {
    set is_port [expr {[string first / $name] < 0}]
    set pin [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
    incr pins
    if {!$is_port && [llength [get_property $pin clocks]] == 0} {
      lappend untimed $name
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit_ps} {
      lappend over [list $slew $name]
    }
  }
}

item clock_reach/$tag [expr {$pins > 0 && [llength $untimed] == 0}] \
  "[expr {$pins - [llength $untimed]}] of $pins tree pins carry a clock [lrange $untimed 0 4]"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "  over: %.1f ps at %s" {*}$entry]
}
item clock_slew/$tag [expr {$pins > 0 && [llength $over] == 0}] \
  [format "worst %.1f ps at %s, %d of %d pins over %.0f ps" $worst $worst_pin [llength $over] $pins $limit_ps]

finish
