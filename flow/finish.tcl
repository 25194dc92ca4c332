# ----------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and GDS
# ----------------------------------------------------------------------

source flow/common.tcl
# A level with hardened blocks takes the database of its timing repair
# after routing (eco.tcl).
open_stage $out/[expr {$blocks ne "" ? "6_eco" : "6_route"}].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

set fillers {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------
# Final database, netlist and parasitics
# ----------------------------------------------------------------------

# A net that kept a port's name after the port moved to a net of its own
# (the scan ports' gates) would be joined to the port by write_verilog,
# which gave sign-off 16 loops and 16 ports with two drivers (run 13).
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_internal"
    incr renamed
  }
}
puts "finish: $renamed nets with a port's name renamed"

write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells [list TAPCELL* DECAP* FILLER*] $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/final.spef
}
report_stage 7_final
report_clock_slew $reports/7_final.clock_slew.rpt
report_clock_skew -setup -digits 1 > $reports/7_final.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/7_final.skew.rpt
write_layout_boxes $reports/7_final.boxes

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# KLayout reads the DEF with a run-time copy of the kit's technology file
# whose LEF list is made absolute: the kit's relative entries count from
# the DEF's folder, and a GDS streamed from elsewhere would lose its vias.
set klayout_dir $out/klayout
file mkdir $klayout_dir
set handle [open $platform/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set lef_entries ""
foreach lef [cell_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_entries tech
set handle [open $klayout_dir/asap7.lyt w]
puts -nonewline $handle $tech
close $handle
file copy -force $platform/KLayout/asap7.lyp $klayout_dir/asap7.lyp

set gds_files {}
foreach vt $vt_list {
  lappend gds_files [file normalize $platform/gds/asap7sc7p5t_28_$vt_tag($vt)_220121a.gds]
}
foreach block $blocks {
  lappend gds_files [file normalize $::env(BLOCK_VIEWS)/$block.gds]
}
exec $::env(PYTHON_EXE) flow/stream_gds.py $klayout_dir/asap7.lyt $out/7_final.def \
  $out/final.gds $design {*}$gds_files >@ stdout 2>@ stderr
