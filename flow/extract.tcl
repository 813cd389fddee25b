# Extraction of a routed database, in a session of its own
# OpenRCX reorders the wires it reads, and the detailed router then stops on them
# (DRT-1010, non-orthogonal wires on nets that nothing changed), so a session that
# routes afterwards reads the SPEF and never extracts.
source flow/common.tcl
source flow/settings_route.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rcx_rules $::env(EXTRACT_CORNER)]
write_spef $::env(EXTRACT_SPEF)
