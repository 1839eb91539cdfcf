# ==============================================================================
# cts.tcl    Clock tree and post-tree timing repair
# ==============================================================================

source flow/common.tcl
load_stage 5_place.odb
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them well ahead of their registers. Their clock pins leave the clock
# net here and join the register tree once it is built.
# The net at the top of a buffer chain, through every buffer of the tree
proc tree_source {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $register_tree_macros} continue
    set iterm [$inst findITerm $macro_clock_pin]
    lappend detached [list $iterm [tree_source [$iterm getNet]]]
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

repair_clock_inverters

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer

# A tree without non-default rules, because repair after the tree stops
# with ODB-0445 on nets that carry one. Dummy loads are left out, because
# the tree builder finds no master for the inverter it picks (CTS-0118).
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -distance_between_buffers     $tree_buffer_distance \
    -sink_clustering_enable \
    -sink_clustering_size         $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_span \
    -repair_clock_nets \
    -apply_ndr                    none \
    -dont_use_dummy_load

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# Each SRAM takes the leaf net nearest its clock pin among those that clock
# registers from the net that it was on, so it sees the clock when the
# registers around it do.
foreach entry $detached {
    lassign $entry iterm source
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best    inf
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set leaf_net [[$leaf findITerm Y] getNet]
        set clocks_registers 0
        foreach sink [$leaf_net getITerms] {
            if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
                set clocks_registers 1
                break
            }
        }
        if {!$clocks_registers || [tree_source [[$leaf findITerm A] getNet]] ne $source} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 60 "cts: no leaf buffer of $source for [[$iterm getInst] getName]"
    }
    $iterm connect [[$nearest findITerm Y] getNet]
    utl::info FLW 61 [format "cts: %s clocked from %s, %.1f um away" [[$iterm getInst] getName] \
        [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

global_connect
detailed_placement
estimate_parasitics -placement

write_report cts.tree.rpt {
    report_clock_skew
    report_clock_latency
}

# ------------------------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------------------------

# The SDC is read again on the built tree, so that the port budgets count
# from the registers' mean clock arrival as sign-off's do.
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $tree_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_supplies cts
check_constraints cts

write_report cts.timing.rpt {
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
write_report cts.area.rpt {
    report_design_area
    report_cell_usage
}

save_stage 6_cts.odb
