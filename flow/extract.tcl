# ----------------------------------------------------------------------
# extract.tcl  Extraction of a written database, in a process of its own
# ----------------------------------------------------------------------
# Usage: openroad -exit flow/extract.tcl with EXTRACT_DB and EXTRACT_SPEF
# beside the flow's environment. extract_parasitics drops the router's
# patches from the wires that it reads: run 21's repair stage extracted its
# first route in its own session, went on with that database, and sign-off
# read 24,824 M2 minimum-area markers and 2,210 M3 corner-spacing markers
# on the written layout. A session that goes on changing a layout after a
# route therefore extracts a written copy here.

source flow/common.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
