# ----------------------------------------------------------------------
# pdn_slice.tcl  Bin slice power grid, M1 rails to M6 pins
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $out/2_floorplan.odb

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

# M1 rails on every row edge, M5 straps at a 2.16 um pitch and M6 straps
# at 4.32 um. With M5 at 4.32 um (run r3) the drop read 1.008% VDD and
# 1.094% VSS against the slice's 1% share, worst at the left end of the
# rows in the 4.4 um cell channel between the header SRAM and bank 0,
# 3.8 um of M1 rail away from the nearest M5 strap. At 2.16 um (run r4)
# sign-off read 0.350% VDD and 0.365% VSS, still worst in that channel.
# The M6 straps are the slice's supply pins, which the top joins with M7
# straps.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro; the core M5
# straps cross them and take vias down.
set sram_masters [lsort -unique [lmap cell [get_cells -filter "ref_name =~ fakeram*"] {get_property $cell ref_name}]]
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
report_stage 3_pdn
write_db $out/3_pdn.odb
