# ----------------------------------------------------------------------
# pdn_top.tcl  Top power grid, M7 straps, M8/M9 mesh and bumps
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_libraries
read_db $out/2_floorplan.odb
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top rows and channels
# ----------------------------------------------------------------------
# Rails on M1 and M2 as in the kit, tied to M7 over short M5 and M6 straps
# wherever the top has rows. Over the slices these layers are theirs.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 over everything, the mesh above it. Over a slice M7 is the top's only
# layer, and a strap wider than one global-route cell's tracks leaves that
# column no capacity at all, so the straps are narrow and twice as many.
# M8 and M9 carry no signals, so their straps stand as close as the deck's
# 1 um spacing between long wires allows.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
# Each slice's M6 supply pins meet the M7 straps above them, which this grid
# replaces over the slice. Sign-off draws a slice's whole current at the
# middle of each M6 pin, on the slice's centre line, so two straps of each
# rail stand 0.18 and 0.54 um from the line, within the usual 5.4 um pitch.
set slice_centre [expr {[[[ord::get_db] findMaster tdu_slice] getWidth] / 2.0 / $dbu}]
define_pdn_grid -name slices -macro -cells tdu_slice -voltage_domains CORE \
  -orient {R0 MX} -halo {0.108 0.27 0.108 0.27} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 \
  -offset [expr {fmod($slice_centre + 1.35, 5.4)}]
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.072 -pitch 0.72 \
  -offset [expr {$slice_centre - 0.54}] -number_of_straps 2 -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Every rail must climb to the straps along its whole row: a rail fed only
# from its ends, as next to a slice where the straps stop, drops by tens of
# millivolts. Climbs stand 5.4 um apart; under the south pins there are
# none for some 50 um.
set climbs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict lappend climbs [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set longest_gap [expr {round(50 * $dbu)}]
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    set xs {}
    if {[dict exists $climbs $y]} {
      foreach x [dict get $climbs $y] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend xs $x
        }
      }
    }
    set previous [$box xMin]
    foreach x [concat [lsort -integer $xs] [$box xMax]] {
      if {$x - $previous > $longest_gap} {
        incr bare
        puts "pdn: rail of [$row getName] at y [expr {$y / double($dbu)}] has no via up for [expr {($x - $previous) / double($dbu)}] um"
        break
      }
      set previous $x
    }
  }
}
if {$bare} {
  error "pdn: $bare row rails with no via up over more than 50 um"
}

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------
# Pads of 16 um, 36 um apart at least. Over each slice, and over the top's
# own slot between two slices of a column, two rows of pads stand 18 um
# above and below the slot's middle, in columns on the slice's centre line
# and every 36 um from it, the rails alternating as on a checkerboard. So a
# VDD and a VSS pad lie on each slice's centre line, where sign-off draws
# the slice's current. A pad feeds every M9 strap of its net whose middle
# lies under it, and those strap pieces are the top's supply pins, which
# sign-off and the drop analysis take as sources.
set bump_pitch  36.0
set bump_size   16.0
set bump_offset 18.0

proc m9_straps {net_name} {
  global dbu
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap edge [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {$edge / double($dbu)}}]
    }
  }
  return $straps
}

set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]

# Slots by column, from the slices; a gap of more than one slot between two
# slices of a column is the top's own slot.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdu_slice"} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
set slots {}
foreach x_low [lsort -integer [dict keys $columns]] {
  set previous {}
  foreach slice [lsort -integer -index 0 [dict get $columns $x_low]] {
    lassign $slice y_low y_high x_high
    if {$previous ne "" && $y_low - [lindex $previous 1] > $y_high - $y_low} {
      lappend slots [list $x_low $x_high [lindex $previous 1] $y_low]
    }
    lappend slots [list $x_low $x_high $y_low $y_high]
    set previous $slice
  }
}

set sources(VDD) {}
set sources(VSS) {}
set pads(VDD) {}
set pads(VSS) {}
set placed {}
foreach slot $slots {
  lassign [lmap edge $slot {expr {$edge / double($dbu)}}] x_low x_high y_low y_high
  set x_centre [expr {($x_low + $x_high) / 2}]
  set y_centre [expr {($y_low + $y_high) / 2}]
  set first [expr {-int(($x_centre - $x_low - $bump_size / 2) / $bump_pitch)}]
  for {set column $first} {$x_centre + $column * $bump_pitch + $bump_size / 2 <= $x_high} {incr column} {
    set x [expr {$x_centre + $column * $bump_pitch}]
    foreach row {0 1} y [list [expr {$y_centre - $bump_offset}] [expr {$y_centre + $bump_offset}]] {
      set net [expr {($column + $row) % 2 ? "VDD" : "VSS"}]
      set crowded 0
      foreach other $placed {
        if {abs([lindex $other 0] - $x) < $bump_pitch - 0.01 && abs([lindex $other 1] - $y) < $bump_pitch - 0.01} {
          set crowded 1
        }
      }
      if {$crowded} continue
      set points {}
      foreach strap $straps($net) {
        lassign $strap strap_low strap_high strap_bottom strap_top
        if {abs(($strap_low + $strap_high) / 2 - $x) <= $bump_size / 2 && $y >= $strap_bottom && $y <= $strap_top} {
          set bottom [expr {max($strap_bottom, $y - $bump_size / 2)}]
          set top    [expr {min($strap_top, $y + $bump_size / 2)}]
          lappend points [list M9 [format %.3f [expr {($strap_low + $strap_high) / 2}]] [format %.3f $y]]
          lappend pads($net) [list $strap_low $bottom $strap_high $top]
        }
      }
      if {![llength $points]} continue
      lappend sources($net) {*}$points
      lappend placed [list $x $y]
    }
  }
}
puts "pdn: [llength $placed] bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS strap pieces under them"

# Supply pins: the part of each M9 strap under a pad
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  foreach pad $pads($net_name) {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 {*}[lmap edge $pad {expr {round($edge * $dbu)}}]
    $bpin setPlacementStatus FIRM
  }
}

# Source list in the form of sign-off's power.sources
set handle [open $out/power_sources.toml w]
puts $handle "# Generated by flow/pdn_top.tcl from the routed M9 straps; do not edit."
foreach net {VDD VSS} {
  set entries [lmap point $sources($net) {format {["%s", %s, %s]} {*}$point}]
  puts $handle "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
}
close $handle

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
