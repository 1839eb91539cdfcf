# ==============================================================================
# eco_extract.tcl    Extracted wires of an ECO's routed database
# ==============================================================================

# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory: routed again in the same session,
# the ECO's repair stage found broken nets that it had not touched and
# stopped (run eco1_repair_3).
source flow/common.tcl

set build_dir $::env(ECO_BUILD)
read_db $build_dir/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef.tmp
file rename -force $build_dir/8_route.spef.tmp $build_dir/8_route.spef
