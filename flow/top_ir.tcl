# ----------------------------------------------------------------------
# top_ir.tcl  Static drop of the top grid from its bumps
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $::env(IR_DB)

# The kit gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021); these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each slice draws its own power at its M6 pins: the slice's SRAMs at the
# specification's figures and its logic at SLICE_LOGIC_MW.
set slice_mw [expr {4 * 3.0 + 1.5 + $::env(SLICE_LOGIC_MW)}]
foreach inst [lmap cell [get_cells -filter "ref_name == tdu_slice" *] {get_name $cell}] {
  set_pdnsim_inst_power -inst $inst -power [expr {$slice_mw * 1e-3}]
}
puts [format "top_ir: %.1f mW for each slice" $slice_mw]

set_propagated_clock [all_clocks]
set_power_activity -input -activity 0.1
set corner [lindex $::env(CORNERS) 0]
report_power -corner $corner > $reports/ir_power.rpt

set volts [expr {$corner eq "SS" ? 0.63 : 0.77}]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $corner -vsrc $out/bumps_$net.loc \
    -voltage_file $reports/ir_$net.voltage.csv -error_file $reports/ir_$net.errors.rpt
}
