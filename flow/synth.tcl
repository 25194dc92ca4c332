# ----------------------------------------------------------------------
# synth.tcl  Yosys synthesis of one level
# ----------------------------------------------------------------------

yosys -import

set platform  $::env(FLOW_HOME)/platforms/asap7
set design    $::env(DESIGN)
set out       $::env(OUT)
set reports   $out/reports
set vt_list   $::env(VT_LIST)
array set vt_tag {RVT R LVT L SLVT SL}
set tag       $vt_tag([lindex $vt_list 0])
file mkdir $reports $out/lib

# Run-time copies of the slow-corner Liberty, unpacked for ABC
set map_libs {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
  set packed $platform/lib/NLDM/asap7sc7p5t_${group}_[lindex $vt_list 0]_SS_nldm_$release.lib.gz
  set unpacked $out/lib/[file rootname [file tail $packed]]
  exec gzip -dc $packed > $unpacked
  lappend map_libs $unpacked
}
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib

# Cells and macros known by their Liberty only
foreach vt $vt_list {
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $map_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    read_liberty -lib $::env(BLOCK_VIEWS)/${block}_SS.lib
  }
}

# Elaboration
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers named in KEEP_REGS keep flops of their own. Synthesis would
# otherwise merge registers of equal function: at the top, the eight
# per-slice reset registers with the engine and binning ready flags, so
# that one flop drove every slice and every ready output.
if {[info exists ::env(KEEP_REGS)]} {
  foreach register $::env(KEEP_REGS) {
    select -assert-count 1 $design/c:\$driver\$$register
    setattr -set keep 1 $design/c:\$driver\$$register
  }
}

# Generic synthesis, flat within this level
synth -top $design -flatten -noabc
opt -purge

# Registers named after their RTL signals, one bit each
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# Flops only with a scan twin; DFFHQx4 has none.
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_* -dont_use DFFLQx4_*
              -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

# Mapping for delay at the slow corner
set period [expr {[info exists ::env(SYNTH_PERIOD)] ? $::env(SYNTH_PERIOD) : 1111}]
set constr $out/lib/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $period -constr $constr {*}$liberty_args {*}$dont_use

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

tee -o $reports/synth_stat.txt stat -liberty $seq_lib {*}[concat {*}[lmap lib $map_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
