# ==============================================================================
# place.tcl    Design repair, timing repair and detailed placement
# ==============================================================================

source flow/common.tcl
load_stage 4_global.odb
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

# A level that sets max_wire_um gets a repeater at least that often on every
# net. On placement estimates the 450 um krn_swap net kept a single driver,
# and routed it took 1.46 ns to reach tile 15 (run top_route_2).
set wire_options {}
if {[info exists max_wire_um]} {
    set wire_options [list -max_wire_length $max_wire_um]
}
repair_design -verbose {*}$wire_options
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
global_connect
detailed_placement
# A level can leave mirroring out: at the top, it mirrored 4,209 cells in
# one build and 4,208 in another from the same database, so that the
# top's runs of one commit differed from the placement on.
if {![info exists mirror_cells] || $mirror_cells} {
    optimize_mirroring
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_supplies place
check_constraints place

write_report place.timing.rpt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}
write_report place.electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report place.area.rpt {
    report_design_area
    report_cell_usage
}

save_stage 5_place.odb
