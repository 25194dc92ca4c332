# ----------------------------------------------------------------------
# common.tcl  ASAP7 libraries, views and shared stage steps
# ----------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set design    $::env(DESIGN)
set out       $::env(OUT)
set reports   $out/reports
file mkdir $reports

# Vt flavours: the first gives flops and clock buffers
set vt_list   $::env(VT_LIST)
set vt_main   [lindex $vt_list 0]
array set vt_tag {RVT R LVT L SLVT SL}
set tag_main  $vt_tag($vt_main)

# Kit macros, and hardened blocks of a level below
set macros    $::env(MACROS)
set blocks    [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]

set site      asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_$tag_main
set tie_high  TIEHIx1_ASAP7_75t_$tag_main
set tie_low   TIELOx1_ASAP7_75t_$tag_main

# ----------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------

proc corner_libs {corner} {
  global platform vt_list macros blocks out
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    }
  }
  # The kit's SRAM views are typical only; the SDC derates them.
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach block $blocks {
    lappend files $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
  return $files
}

proc cell_lefs {} {
  global platform vt_list vt_tag macros blocks
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $platform/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform/lef/$macro.lef
  }
  foreach block $blocks {
    lappend files $::env(BLOCK_VIEWS)/$block.lef
  }
  return $files
}

# ----------------------------------------------------------------------
# Session setup
# ----------------------------------------------------------------------

# SS for setup, FF for hold; views and sign-off style reports load one corner.
proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  define_corners {*}$corners

  # Kit view notes: output-pin timing groups (STA-1212), XOR and half-adder
  # arcs missing from the fast RVT view (STA-1111), and SRAM views that
  # serve every corner (STA-1140).
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics_model {} {
  global platform
  source $platform/setRC.tcl

  # The kit's clock wire estimate (51 ohm/um) is far above the M5 that the
  # tree is routed on.
  set_wire_rc -clock -layer M5
}

# Cells kept out of every repair: tiny drives (the kit's list), flops
# without a scan twin, and the scan flops that only scan insertion places.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
  set_dont_use [get_lib_cells {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}]
}

proc open_netlist {} {
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(OUT)/1_synth.v
  link_design $::env(DESIGN)
  set_parasitics_model
  set_flow_dont_use
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  set_thread_count $::env(NUM_THREADS)
}

proc open_stage {db} {
  read_libraries
  read_db $db
  set_parasitics_model
  set_flow_dont_use
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
  read_sdc $::env(SDC)
  set_thread_count $::env(NUM_THREADS)
}

# ----------------------------------------------------------------------
# Room for hold buffers
# ----------------------------------------------------------------------

# Port registers and SRAM input drivers keep two free sites on each side
# at every legalization. Registers are found from the ports through
# repair buffers and inverters.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_registers {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth > 3} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      set next [$inst getITerms]
      set side isOutputSignal
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      set next [$inst getITerms]
      set side isInputSignal
    } else {
      continue
    }
    if {[is_buffer $inst]} {
      foreach other $next {
        if {[$other $side]} {
          lappend found {*}[port_registers [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc keep_sites_for_hold {} {
  set block [ord::get_db_block]
  set padded {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} [$bterm getName]]} continue
    lappend padded {*}[port_registers [$bterm getNet] [$bterm getIoType] 0]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend padded [$driver getInst]
        }
      }
    }
  }
  set padded [lsort -unique $padded]
  puts "keep_sites_for_hold: [llength $padded] port registers and SRAM input drivers padded"
  set_placement_padding -global -left 0 -right 0
  foreach inst $padded {
    dpl::set_padding_inst $inst 2 2
  }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Cells, flops, SLVT cells and cell area leave out taps, fill and macros;
# utilization counts taps and macros too.
proc cell_counts {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set used [expr {$used + $size}]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_size [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  return [list $cells $flops $slvt $area [expr {100.0 * $used / $core_size}]]
}

# Short stage report: paths at SS and FF, area, cells, SLVT share.
proc report_stage {stage} {
  global reports
  set file $reports/$stage.rpt
  lassign [cell_counts] cells flops slvt area util
  set text "$stage\n"
  append text [format "%-12s %d\n" cells $cells]
  append text [format "%-12s %d\n" flops $flops]
  append text [format "%-12s %.1f um2\n" cell_area $area]
  append text [format "%-12s %.1f %%\n" slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  append text [format "%-12s %.1f %%\n" utilization $util]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    append text [format "%-12s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps\n" timing $corner {*}$figures]
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts $text

  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -scenes $slow -format end > $reports/$stage.setup_end.rpt
  report_checks -path_delay max -group_path_count 5 -scenes $slow \
    -fields {slew capacitance fanout} -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -scenes $fast \
    -fields {slew capacitance fanout} -digits 1 > $reports/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
}

# Slew at every pin of the clock network, through buffers, inverters and
# clock gates down to the register and SRAM clock pins, against the
# SDC's 80 ps clock limit at the slow corner.
proc report_clock_slew {file} {
  set limit 80.0
  set corner [lindex $::env(CORNERS) 0]
  set pins {}
  set nets [list [get_nets clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] in {A CLK}} {
        set out [get_pins -of_objects $cell -filter "direction == output"]
        lappend pins $out
        set next [get_nets -quiet -of_objects $out]
        if {$next ne "" && $next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  set over {}
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [format "%-60s %6.1f" [get_full_name $pin] $slew]
    }
  }
  set handle [open $file w]
  puts $handle [format "clock network pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    [llength $pins] $worst $corner [llength $over] $limit]
  foreach line $over {
    puts $handle $line
  }
  close $handle
  puts [format "clock slew: %d pins, worst %.1f ps, %d over %.0f ps" [llength $pins] $worst [llength $over] $limit]
}

# ----------------------------------------------------------------------
# Checks that stop a stage
# ----------------------------------------------------------------------

# Every supply pin on its net; with the grid check, every placed pin and
# shape joined to the grid (cells must be legal by then).
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name [lrange $open 0 19] {
    puts "check_supplies: open supply pin $name"
  }
  if {[llength $open]} {
    error "check_supplies: [llength $open] supply pins without a net"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::reports/grid_$net.rpt
    }
  }
}

# Macros fixed, inside the core, on the site and row grid, apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  set site  [[$row getSite] getWidth]
  set pitch [[$row getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $pitch} {
      lappend faults "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  foreach fault $faults {
    puts "check_macros: $fault"
  }
  if {[llength $faults]} {
    error "check_macros: [llength $faults] faults"
  }
}

# No endpoint left unconstrained, no other check_setup finding.
proc check_constraints {} {
  set file $::reports/check_setup.rpt
  check_setup -verbose > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "check_constraints: check_setup reports findings ($file)"
  }
}

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# Boxes for flow/layout_image.py: die, macros, blockages, pins, and each
# cell under the name of its top-level unit (text before the first dot).
proc write_layout_boxes {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  set die [$block getDieArea]
  puts $handle "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set cell [$master getName]
    if {[$master isBlock]} {
      set kind macro
      set unit $cell
    } elseif {[string match TAPCELL* $cell] || [$master isFiller]} {
      continue
    } else {
      set kind [expr {[$master isSequential] ? "flop" : "logic"}]
      set name [$inst getName]
      set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
      if {[regexp {^(clkbuf|clkload|cts)} $name]} {
        set unit clock
      }
    }
    puts $handle "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle "blockage blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      puts $handle "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $handle
}
