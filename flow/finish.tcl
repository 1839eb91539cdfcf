# ==============================================================================
# finish.tcl    Fill, final database and extracted timing
# ==============================================================================

source flow/common.tcl

# A level repaired after detailed routing finishes its ECO database, or
# the database of its last repair stage where it has one (flow/LEVEL.fix.tcl).
set route_database 8_route.odb
if {[info exists eco_repair] && $eco_repair} {
    set route_database 8_eco.odb
    if {[file exists flow/$level.fix.tcl]} {
        set route_database 8_fix.odb
    }
}
load_stage $route_database

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers close every row. Decap cells are left out, because their
# M1 can break spacing to the routed wires.
set fill_cells {}
foreach flavour [lsort -unique [concat $flavours R]] {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_ $fill_cells
global_connect

check_placement -verbose
check_supplies final

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
save_stage 9_final.odb
write_def $build_dir/9_final.def.tmp
file rename -force $build_dir/9_final.def.tmp $build_dir/9_final.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef

set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/9_final.spef
}
check_constraints final

write_report final.timing.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_clock_skew
    report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}
write_report final.electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report final.area.rpt {
    report_design_area
    report_cell_usage
}
