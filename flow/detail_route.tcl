# ==============================================================================
# detail_route.tcl    Detailed routing on the global guides
# ==============================================================================

source flow/common.tcl
load_stage 7_global_route.odb

if {![grt::have_routes]} {
    utl::error FLW 70 "detail route: $build_dir/7_global_route.odb holds no global routes"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer

detailed_route \
    -output_drc           [report_file detail_route.drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose              1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {![design_is_routed]} {
    utl::error FLW 71 "detail route: nets are left unrouted"
}
write_report detail_route.area.rpt {
    report_design_area
}

save_stage 8_route.odb
