# ----------------------------------------------------------------------
# unit_cell_counts.tcl  Synthesized cells and area by unit
# ----------------------------------------------------------------------

# Run with the synthesis stage's environment (DESIGN, OUT, VT_LIST,
# MACROS, BLOCKS, BLOCK_VIEWS, RTL_FILES, SYNTH_PERIOD, KEEP_REGS) as
# yosys -c scripts/unit_cell_counts.tcl. The mapping follows the flow's
# synthesis script, except that each instance of the level's own module
# keeps a module of its own, so that every cell is counted in its unit.

yosys -import

set platform  $::env(FLOW_HOME)/platforms/asap7
set design    $::env(DESIGN)
set out       $::env(OUT)
set vt_list   $::env(VT_LIST)
array set vt_tag {RVT R LVT L SLVT SL}
set tag       $vt_tag([lindex $vt_list 0])
file mkdir $out/reports $out/lib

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

# Elaboration, one module per instance
read_slang --keep-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The level's own instances stay whole, and everything below them is
# flattened into them.
setattr -mod -set keep_hierarchy 1 *\$$design.* *\$$design.*.* %d

# Registers named in KEEP_REGS, in the unit that holds them
if {[info exists ::env(KEEP_REGS)]} {
  foreach register $::env(KEEP_REGS) {
    set instance [lindex [split $register .] 0]
    set inner [join [lrange [split $register .] 1 end] .]
    if {$inner ne "" && [string match u_* $instance]} {
      select -assert-count 1 *\$$design.$instance/c:\$driver\$$inner
      setattr -set keep 1 *\$$design.$instance/c:\$driver\$$inner
    } else {
      select -assert-count 1 $design/c:\$driver\$$register
      setattr -set keep 1 $design/c:\$driver\$$register
    }
  }
}

# Generic synthesis and mapping, as in the synthesis stage
synth -top $design -flatten -noabc
opt -purge

splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_* -dont_use DFFLQx4_*
              -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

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

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

# Statistics of each module, with every flavor's flops and clock gates
set stat_libs {}
foreach vt $vt_list {
  lappend stat_libs -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $map_libs {
  lappend stat_libs -liberty $lib
}
set stat_file $out/reports/unit_stat.txt
tee -q -o $stat_file stat {*}$stat_libs

# Library cells only: blocks and the kept units' instances are not cells.
set handle [open $stat_file]
set stat_text [read $handle]
close $handle
set module ""
foreach line [split $stat_text \n] {
  if {[regexp {^=== (.+) ===} $line -> name]} {
    # The closing summary of the whole hierarchy is not a module.
    set module [expr {[string match "design hierarchy" $name] ? "" : $name}]
    set cells($module) 0
    set area($module) 0.0
    set flops($module) 0
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell_area cell]} {
    incr cells($module) $count
    set area($module) [expr {$area($module) + $cell_area}]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      incr flops($module) $count
    }
  }
}

set report [open $out/reports/unit_cells.txt w]
set format "%-22s %-16s %8s %10s %8s"
set lines [list [format $format Unit Instance Cells "Area um2" Flops]]
set total_cells 0
set total_area 0.0
set total_flops 0
foreach module [lsort [array names cells]] {
  if {$module eq $design} {
    set unit "$design own logic"
    set instance "-"
  } elseif {![regexp "^(\[^\$\]+)\\\$$design\\.(\\w+)\$" $module -> unit instance]} {
    continue
  }
  lappend lines [format $format $unit $instance $cells($module) [format %.1f $area($module)] $flops($module)]
  incr total_cells $cells($module)
  set total_area [expr {$total_area + $area($module)}]
  incr total_flops $flops($module)
}
lappend lines [format $format Total "" $total_cells [format %.1f $total_area] $total_flops]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
