# ----------------------------------------------------------------------
# top_ir.tcl  Static drop of the top grid from its bumps
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $::env(IR_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). Sign-off reads them at 0.401 ohm a square, as M7, which is
# 10.0 ohm/um at the 0.04 um minimum width.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# ----------------------------------------------------------------------
# Slice load
# ----------------------------------------------------------------------
# Each slice draws its SRAMs at the specification's figures and its logic
# at SLICE_LOGIC_MW. Sign-off, and SLICE_LOAD = centre, draw a block's
# current at the middle of each of its supply pin shapes, which for the
# slice is one column on its centre line. SLICE_LOAD = pins spreads the
# same current evenly along the M6 pins, every 1.08 um, as its rows draw it.
set slice_mw [expr {4 * 3.0 + 1.5 + $::env(SLICE_LOGIC_MW)}]
set slice_load [expr {[info exists ::env(SLICE_LOAD)] ? $::env(SLICE_LOAD) : "centre"}]
set slices [lmap cell [get_cells -filter "ref_name == tdu_slice" *] {get_name $cell}]

if {$slice_load eq "pins"} {
  set step [expr {round(1.08 * $dbu)}]
  set half [expr {round(0.144 * $dbu)}]

  # A master made in odb once the design is read crashes the timer, so the
  # load cells come from a small LEF read as a library.
  set lef [open $out/slice_load.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $lef "MACRO slice_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $lef "        RECT 0 0 0.288 0.288 ;\n    END\n  END $net_name\nEND slice_load_$net_name"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $out/slice_load.lef
  foreach net_name {VDD VSS} {
    set load_master($net_name) [[ord::get_db] findMaster slice_load_$net_name]
  }

  set points {}
  foreach name $slices {
    set inst   [$block findInst $name]
    set box    [$inst getBBox]
    set mirror [expr {[$inst getOrient] in {MX R180}}]
    foreach net_name {VDD VSS} {
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
          set y_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set y [expr {$mirror ? [$box yMax] - $y_centre : [$box yMin] + $y_centre}]
          for {set x [expr {[$box xMin] + [$shape xMin] + $step / 2}]} {$x < [$box xMin] + [$shape xMax]} {incr x $step} {
            lappend points [list $name $net_name $x $y]
          }
        }
      }
    }
  }

  set count(VDD) 0
  set count(VSS) 0
  foreach point $points {
    incr count([lindex $point 1])
  }
  foreach point $points {
    lassign $point name net_name x y
    set load [odb::dbInst_create $block $load_master($net_name) slice_load_[incr index]]
    $load setLocation [expr {$x - $half}] [expr {$y - $half}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect [$block findNet $net_name]
    set_pdnsim_inst_power -inst [$load getName] -power [expr {$slice_mw * 1e-3 * [llength $slices] / $count($net_name)}]
  }
  foreach name $slices {
    set_pdnsim_inst_power -inst $name -power 0
  }
  puts [format "top_ir: %.2f mW for each slice over %d VDD and %d VSS points on its M6 pins" \
    $slice_mw [expr {$count(VDD) / [llength $slices]}] [expr {$count(VSS) / [llength $slices]}]]
} else {
  foreach name $slices {
    set_pdnsim_inst_power -inst $name -power [expr {$slice_mw * 1e-3}]
  }
  puts [format "top_ir: %.2f mW for each slice at the middle of its pin shapes" $slice_mw]
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------
set_propagated_clock [all_clocks]
set_power_activity -input -activity 0.1
set corner [lindex $::env(CORNERS) 0]
report_power -corner $corner > $reports/ir_power.rpt

# Cells draw the workload's power where a sign-off power report of this
# placement is given (IR_CELL_POWER, its instances.tsv), else the estimate
# at an input activity of 0.1, which was three times the workload's for
# run 13's top cells.
if {[info exists ::env(IR_CELL_POWER)]} {
  set cell_power {}
  set handle [open $::env(IR_CELL_POWER)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$cell ne "tdu_slice"} {
      dict set cell_power $name $total
    }
  }
  close $handle
  set scene [sta::find_scene $corner]
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $cell_power $name]} {
      psm::set_inst_power $inst $scene [dict get $cell_power $name]
      incr matched
    }
  }
  puts "top_ir: workload power of $matched cells from $::env(IR_CELL_POWER)"
}

set volts [expr {$corner eq "SS" ? 0.63 : 0.77}]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# The sources are the net's M9 pins under the bumps.
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS"}]
foreach net $nets {
  analyze_power_grid -net $net -corner $corner \
    -voltage_file $reports/ir_$net.voltage.csv -error_file $reports/ir_$net.errors.rpt
}
