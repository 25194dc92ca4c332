# ----------------------------------------------------------------------
# floorplan_top.tcl  L-shaped top floorplan, slice slots and pins
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_libraries
foreach lef [cell_lefs] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops in place of plain ones, synchronizer stages excepted
source [file dirname [info script]]/scan_replace.tcl

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------
# Slot geometry
# ----------------------------------------------------------------------
set slice         [[ord::get_db] findMaster tdu_slice]
set slice_width   [expr {[$slice getWidth] / double($dbu)}]
set slice_height  [expr {[$slice getHeight] / double($dbu)}]

# Slot corners sit on a 0.432 um grid in x, a multiple of the site width
# and of the M5 pitch, so that every slice pin lands on a top M5 track.
set row_height    0.270
set x_grid        0.432

# Channels: horizontal ones between slots, and the gap between the columns.
# The channel at the corner, between B2 and the notch and between A2 and
# A3, takes B2's bus, link 0 and the clock and is the busiest, so it is
# wider than the rest.
set channel        8.1
set channel_corner 10.8
set gap            11.0
set margin_west    4.32
set margin_south   5.4

set x_a           $margin_west
set x_b           [snap [expr {$x_a + $slice_width + $gap}] $x_grid]
set slot_pitch    [snap [expr {$slice_height + $channel}] $row_height]
set corner_extra  [snap [expr {$channel_corner - $channel}] $row_height]
for {set i 0} {$i < 6} {incr i} {
  set y_slot($i)  [expr {$margin_south + $i * $slot_pitch + ($i >= 3 ? $corner_extra : 0)}]
}

# Slices stay inside the core, which stands one row and eight sites
# inside the outline so that the edge rails keep their vias.
set x_inset       0.432
set y_inset       $row_height
set die_width     [expr {$x_b + $slice_width + $x_inset}]
set die_height    [snap [expr {$y_slot(5) + $slice_height + $y_inset}] $row_height]

# Notch: right of the B column's west edge, above the B2-notch channel
set x_notch       $x_b
set y_notch       $y_slot(3)
set x_corner      $x_b
set y_corner      [expr {$y_slot(2) + $slice_height}]

puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $die_width $die_height]
puts [format "floorplan: channels %.3f um, %.3f um at the corner, gap %.3f um, notch from (%.3f, %.3f)" \
  [expr {$slot_pitch - $slice_height}] [expr {$y_slot(3) - $y_corner}] \
  [expr {$x_b - $x_a - $slice_width}] $x_notch $y_notch]

# ----------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------
# Rows only in the L; the notch gets none.
set core_outline [list \
  $x_inset $y_inset \
  [expr {$die_width - $x_inset}] $y_inset \
  [expr {$die_width - $x_inset}] [expr {$y_notch - $y_inset}] \
  [expr {$x_notch - $x_inset}] [expr {$y_notch - $y_inset}] \
  [expr {$x_notch - $x_inset}] [expr {$die_height - $y_inset}] \
  $x_inset [expr {$die_height - $y_inset}]]
initialize_floorplan \
  -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area $core_outline \
  -site $site
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Notch blockage
# ----------------------------------------------------------------------
set notch [list [um $x_notch] [um $y_notch] [um $die_width] [um $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} [$layer getName]]} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
# Slices below the corner face north, those above it face south, so every
# slice's ports face the middle of the L.
set slots {
  u_slice0 B0 R0
  u_slice1 B1 R0
  u_slice2 B2 R0
  u_slice3 A1 R0
  u_slice4 A0 R0
  u_slice5 A3 MX
  u_slice6 A4 MX
  u_slice7 A5 MX
}
foreach {name slot orient} $slots {
  set column [string index $slot 0]
  set row    [string index $slot 1]
  set x      [expr {$column eq "A" ? $x_a : $x_b}]
  place_macro -macro_name $name -location [list $x $y_slot($row)] -orientation $orient -exact
}

# Rows give way to the slices with two rows of clearance: the top's M5
# straps stop one row short of a slice, and must still reach the rails of
# the row next to it.
set row_halo [expr {2 * $row_height}]
cut_rows -halo_width_x 0.108 -halo_width_y $row_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.108 -halo_width_y $row_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Ports are placed in the order given, one every four tracks.
set pin_step 0.192
set pin_depth 0.4

proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports $pattern]
    set names [lsort -dictionary [lmap port $found {get_name $port}]]
    lappend ports {*}$names
  }
  return $ports
}

# Along a horizontal edge on M5, x from x0 in steps of dx; the pin reaches
# into the L from y_edge, downwards if below is true.
proc pins_on_horizontal_edge {ports y_edge x0 dx below} {
  global pin_depth
  set y [expr {$below ? $y_edge - $pin_depth / 2 : $y_edge + $pin_depth / 2}]
  set x $x0
  foreach port $ports {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $track $y] -pin_size [list 0.024 $pin_depth]
    set x [expr {$x + $dx}]
  }
}

# Along a vertical edge on M4, y from y0 in steps of dy; the pin reaches
# into the L from x_edge, leftwards if left is true.
proc pins_on_vertical_edge {ports x_edge y0 dy left} {
  global pin_depth
  set x [expr {$left ? $x_edge - $pin_depth / 2 : $x_edge + $pin_depth / 2}]
  set y $y0
  foreach port $ports {
    set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M4 -location [list $x $track] -pin_size [list $pin_depth 0.024]
    set y [expr {$y + $dy}]
  }
}

proc engine_ports {engines} {
  set patterns {}
  foreach engine $engines {
    lappend patterns eng${engine}_req eng${engine}_retire eng${engine}_credit eng${engine}_ready \
      eng${engine}_ref_valid eng${engine}_ref_data*
  }
  return [ports_in_order $patterns]
}

# Engines 0 to 3: south edge, centred on the gap between the columns
set x_gap_centre [expr {($x_a + $slice_width + $x_b) / 2}]
set south_ports  [engine_ports {0 1 2 3}]
set x_start      [expr {$x_gap_centre - [llength $south_ports] * $pin_step / 2}]
pins_on_horizontal_edge $south_ports 0 $x_start $pin_step 0

# Scan ports: south edge, east of the engine ports
set scan_ports [ports_in_order {scan_en scan_in* scan_out*}]
set x_scan     [expr {$x_start + ([llength $south_ports] + 8) * $pin_step}]
pins_on_horizontal_edge $scan_ports 0 $x_scan $pin_step 0

# Engines 4 to 7: west edge, centred on slot A2
set west_ports [engine_ports {4 5 6 7}]
set y_a2_centre [expr {$y_slot(2) + $slice_height / 2}]
set y_start    [expr {$y_a2_centre - [llength $west_ports] * $pin_step / 2}]
pins_on_vertical_edge $west_ports 0 $y_start $pin_step 0

# APB: north end of the west edge, downwards
set apb_ports [ports_in_order {pclk presetn apb_sel apb_enable apb_write apb_addr* apb_wdata*
                               apb_rdata* apb_ready apb_slverr apb_irq}]
pins_on_vertical_edge $apb_ports 0 [expr {$die_height - 1.0}] -$pin_step 0

# Binner link 0, clock and reset: lower edge of the notch, from the corner
set corner_ports [ports_in_order {clk rst_n bin0_valid bin0_ready bin0_data*}]
pins_on_horizontal_edge $corner_ports $y_notch [expr {$x_corner + 1.0}] $pin_step 1

# Binner link 1: left edge of the notch, from the corner
set link1_ports [ports_in_order {bin1_valid bin1_ready bin1_data*}]
pins_on_vertical_edge $link1_ports $x_notch [expr {$y_notch + 1.0}] $pin_step 1

foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [get_name $port] has no place"
  }
}

# ----------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------
# The placer's regions diverge on this floorplan (GPL-0304), so the
# registers that belong at an edge are set on legal sites here, with free
# sites between them for later hold buffers, and the placer works around
# them.
set site_w   [[[lindex [$block getRows] 0] getSite] getWidth]
set hold_gap [expr {4 * $site_w}]
set y_corner_low $y_slot(2)

# A port register is found from its port through at most two gates: the
# inverter after a QN output, or the gate that qualifies an input.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc registers_near {net forward depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$forward != [$iterm isInputSignal]} continue
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $next eq $net} continue
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend found {*}[registers_near $next $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# A register that also drives a slice is left to the placer: synthesis
# merges equal registers, and the engines' ready flag is one with the
# slices' reset registers, so it has loads all over the L.
proc drives_slice {inst {depth 2}} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        return 1
      }
      if {$depth > 0 && ![is_register $next] && [drives_slice $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Registers of the engines' ports, ordered along their pins
proc engine_registers {engines} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^eng([0-7])_} [$bterm getName] -> engine] || $engine ni $engines} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst [registers_near [$bterm getNet] $forward 2] {
      if {![drives_slice $inst]} {
        lappend keyed [list [$box xMin] [$box yMin] $inst]
      }
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set inst [lindex $item 2]
    if {$inst ni $ordered} {
      lappend ordered $inst
    }
  }
  return $ordered
}

# Registers go row by row from the box's first corner, each followed by
# four free sites. Sites under other fixed cells (taps, end caps) are
# skipped. Each is fixed for global placement and tagged with its guide,
# so that the placement stage can release it.
proc place_in_box {insts x_low y_low x_high y_high guide} {
  global block site_w hold_gap
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    lappend rows [list [$box yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]

  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] > $y_low && [$box yMin] < $y_high && [$box xMax] > $x_low && [$box xMin] < $x_high} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set queue $insts
  foreach item $rows {
    lassign $item y row
    set row_box [$row getBBox]
    set origin [$row_box xMin]
    set x [expr {max($x_low, $origin)}]
    set x [expr {$origin + (($x - $origin + $site_w - 1) / $site_w) * $site_w}]
    set x_end [expr {min($x_high, [$row_box xMax])}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x_end} break
      set clash 0
      foreach box $blocked {
        lassign $box bx_low by_low bx_high by_high
        if {$by_low < $y + 1 && $by_high > $y + 1 && $bx_low < $x + $width && $bx_high > $x} {
          set clash 1
          set x [expr {$origin + (($bx_high - $origin + $site_w - 1) / $site_w) * $site_w}]
        }
      }
      if {$clash} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      odb::dbStringProperty_create $inst placement_guide $guide
      set queue [lrange $queue 1 end]
      set x [expr {$x + $width + $hold_gap}]
    }
    if {![llength $queue]} break
  }
  if {[llength $queue]} {
    error "floorplan: [llength $queue] registers do not fit in the box"
  }
  return [llength $insts]
}

# Engines 0 to 3: the foot of the gap between the columns and the south
# strip beside it. Spread 30 um along the strip under the slices, their
# wires overflowed the strip's tracks on their way into the gap.
set south_half 12
set south [engine_registers {0 1 2 3}]
set placed [place_in_box $south [um [expr {$x_gap_centre - $south_half}]] 0 \
                                [um [expr {$x_gap_centre + $south_half}]] \
                                [um [expr {$margin_south + 20}]] south]
puts "floorplan: $placed south port registers"

# Engines 4 to 7: the west end of slot A2, beside their pins
set west [engine_registers {4 5 6 7}]
set placed [place_in_box $west 0 [um $y_corner_low] [um [expr {$x_a + 24}]] [um $y_notch] west]
puts "floorplan: $placed west port registers"

# APB registers: the west end of slot A2, east of the west port registers
set apb {}
foreach inst [$block getInsts] {
  if {[string match u_apb_regs.* [$inst getName]] && [is_register $inst]} {
    lappend apb $inst
  }
}
set placed [place_in_box $apb [um [expr {$x_a + 24}]] [um $y_corner_low] \
                              [um [expr {$x_a + 60}]] [um $y_notch] apb]
puts "floorplan: $placed APB registers"

# Reset synchronizers: beside their reset pins, so that the bounded path
# from the pin to their asynchronous clear stays short.
foreach port {presetn rst_n} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set synchronizer [registers_near [$bterm getNet] 1 0]
  set x_pin [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y_pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$port eq "presetn"} {
    set box [list 0 [expr {$y_pin - [um 6]}] [um $x_a] $y_pin]
  } else {
    set box [list $x_pin [expr {$y_pin - [um 6]}] [expr {$x_pin + [um 10]}] $y_pin]
  }
  set placed [place_in_box $synchronizer {*}$box reset]
  puts "floorplan: $placed $port synchronizer registers"
}

# Channels carry buses and repeaters, not logic.
for {set i 0} {$i < 5} {incr i} {
  set y_low  [expr {$y_slot($i) + $slice_height}]
  set y_high $y_slot([expr {$i + 1}])
  if {$i != 1 && $i != 2} {
    create_blockage -region [list $x_a $y_low [expr {$x_a + $slice_width}] $y_high] -soft
  }
  if {$i < 2} {
    create_blockage -region [list $x_b $y_low $die_width $y_high] -soft
  }
}
create_blockage -region [list [expr {$x_b + 30}] $y_corner $die_width $y_notch] -soft
create_blockage -region [list 0 $y_slot(3) $x_a $die_height] -soft

# The south strip and the west strip below slot A2 carry port wires: only
# the south port registers' own part of the strip takes logic.
create_blockage -region [list 0 0 [expr {$x_gap_centre - $south_half}] $margin_south] -soft
create_blockage -region [list [expr {$x_gap_centre + $south_half}] 0 $die_width $margin_south] -soft
create_blockage -region [list 0 $margin_south $x_a [expr {$y_slot(2) - $channel}]] -soft

# The gap between the columns carries the B slices' buses and the south
# ports' wires: logic stays out of it between the south port registers and
# the corner.
create_blockage -region [list [expr {$x_a + $slice_width}] [expr {$margin_south + 20}] \
                              $x_b [expr {$y_slot(2) - $channel}]] -soft

# ----------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------
report_design_area
write_db $out/2_floorplan.odb
