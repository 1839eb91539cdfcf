# ==============================================================================
# eco_extract.tcl    Extracted wires of an ECO's routed database
# ==============================================================================

# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory: routed again in the same session,
# the ECO's repair stage found broken nets that it had not touched and
# stopped (run eco1_repair_3).
source flow/common.tcl

set build_dir $::env(ECO_BUILD)
# The routed ECO (8_route) for the repair stage, the repaired one (9_final)
# for the hand-off views
set stage 8_route
if {[info exists ::env(ECO_STAGE)]} {
    set stage $::env(ECO_STAGE)
}
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef.tmp
file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
