# ----------------------------------------------------------------------
# top_port_buffers.tcl  A buffer beside every port that meets logic
# ----------------------------------------------------------------------

# Sourced before global placement, after scan stitching and ahead of the
# global route. A port that meets anything but a buffer, an inverter or a
# slice gets a buffer at its pin, which then takes all of the port's loads
# or drives the port. Clock ports keep their trees, and scan_en its own
# tree by location (place.tcl), whose root buffer meets the port.
set block       [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$tag_main]

set added 0
set index 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND CLOCK}} continue
  set name [$bterm getName]
  if {$name in {clk pclk scan_en}} continue

  set meets_logic 0
  foreach iterm [$port_net getITerms] {
    if {![regexp {^(BUF|INV|HB|tdu_slice)} [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} continue

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  while {[$block findInst port_buffer_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  set inner_net [odb::dbNet_create $block port_buffer_net_$index]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    # The port moves to the new net, which takes the port's name, so that
    # the written netlist does not join the two nets.
    set port_name [$port_net getName]
    $port_net rename port_buffer_in_$index
    $inner_net rename $port_name
    $bterm disconnect
    $bterm connect $inner_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "top_port_buffers: $added ports buffered"

# Global placement pulls the buffers toward their logic. Each goes back
# beside its pin, and legalization then finds it a site nearby.
if {[info exists ::port_buffers_to_pins] && $::port_buffers_to_pins} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} continue
    foreach pin {A Y} {
      set bterms [[[$inst findITerm $pin] getNet] getBTerms]
      if {![llength $bterms]} continue
      set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr moved
    }
  }
  puts "top_port_buffers: $moved port buffers beside their pins"
}
