# Extraction of a routed database into SPEF
#
# Runs in a session of its own: extraction rewrites the routed wires in memory (the router's
# patches become diagonal segments that the detailed router refuses), so a session that goes on to
# edit and route the database must not extract it.
source flow/common/load.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdk_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
