# ----------------------------------------------------------------------
# top_scan_stitch.tcl  Top chains 16 and 17 by clock, in placed order
# ----------------------------------------------------------------------

# Chains 0 to 15 run inside the slices. Chain 16 holds every top scan flop
# on clk and chain 17 every one on pclk, so that no chain mixes clocks.
# Within a chain, flops follow 10 um strips west to east, down one strip and
# up the next. A link is QN to SI, so every second flop shifts inverted data.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set strip  [expr {round(10.0 * $dbu)}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set members(clk)  {}
set members(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists members($root)]} {
    error "top_scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  lappend members($root) [list $x $y $inst]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $::reports/scan_chains.txt w]
foreach {chain clock} {16 clk 17 pclk} {
  set flops [lsort -integer -index 0 $members($clock)]
  if {![llength $flops]} {
    error "top_scan_stitch: no scan flops on $clock"
  }

  # Serpentine order over strips
  set start [lindex $flops 0 0]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {($x - $start) / $strip}]
    set rank [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $rank $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # scan_in to the first SI, then QN to SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set net [output_net $block $previous QN]
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set previous $inst
  }

  # Last QN to scan_out, in place of the RTL's tie-off
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set driver [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      odb::dbInst_destroy $driver
    }
  }
  $scan_out connect [output_net $block $previous QN]

  puts $report "chain $chain ($clock): scan_in\[$chain\] -> [llength $order] flops -> scan_out\[$chain\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "top_scan_stitch: chain $chain ($clock) has [llength $order] flops"
}
close $report
