# ==============================================================================
# global_route.tcl    Global routing and repair on routed wires
# ==============================================================================

source flow/common.tcl
source flow/clock_balance.tcl
load_stage 6_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]

# Parasitics from the global routes. After cells or pins have moved inside
# an incremental route, the estimate from the routes alone leaves the moved
# nets marked invalid, and repair then stops (EST-0104): an estimate from
# placement first clears them.
proc route_parasitics {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

# Parasitics for repair, inside an incremental route: the global routes'
# estimate of every net, read back as a parasitics file over an estimate
# from placement, which repair then uses for the nets that it changes. The
# incremental route starts ahead of repair, as in the stage on extracted
# wires: started after it, legalization stopped the router on a net that it
# did not know (a crash, trial top_route_9g). Repair on the routes' own estimate
# routes the changed nets again at every move: hold repair had placed a few
# hundred delay cells after 20 minutes (trial top_route_9f).
proc repair_parasitics {} {
    global build_dir
    route_parasitics
    estimate_parasitics -global_routing -spef_file $build_dir/7_global_route.estimate.spef
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/7_global_route.estimate_$corner.spef
    }
}

# Each cell's master, by name
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells new or resized since BEFORE (from cell_masters) are legalized
# around the others, which stay where they are, so that the incremental
# route takes up only their nets. Legalized all together inside an
# incremental route, the stage's route had not ended after 25 minutes
# (trial top_route_9e); with resized cells held too, two of them were left
# overlapping their neighbours (trial top_route_9h).
proc place_new_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The global router gives the top routing layer far fewer tracks than it
# has: with M7 the top layer, M7 counted 785,340 resources over the top's
# die, and the top's vertical nets crossed the tiles on the blocked M3 and
# M5 (total overflow 249,688 before any congestion iteration). With M8 in
# the range at no capacity, M7 counted 1,823,266 and the overflow fell to
# 29,959 (run top_cts_4). A level that names a guard layer routes globally
# up to it with its capacity taken away, so that no guide uses it;
# detailed routing stops at the level's top layer.
set_global_route_layers

set congestion_iterations 50
if {[info exists route_congestion_iterations]} {
    set congestion_iterations $route_congestion_iterations
}
pin_access
global_route \
    -congestion_iterations  $congestion_iterations \
    -congestion_report_file [report_file global_route.congestion.rpt] \
    -verbose

# ------------------------------------------------------------------------------
# Port registers on the global routes
# ------------------------------------------------------------------------------

# The tree balances the port registers on the placement's estimate, which
# detailed routing does not keep: on the routed trial of run top_route_4t,
# port-register arrivals were 114 ps later than that estimate on average,
# with a spread of 68 ps (standard deviation), and on the global routes'
# parasitics 51 ps earlier than routed with a spread of 14 ps. A level that
# sets route_balance_ports moves its port registers between leaves once
# more on the global routes, first whole leaves and then single registers.
# Each remeasure routes the changed clock nets again (about 5 s a time).
if {[info exists port_register_window_ps] && [info exists route_balance_ports] && $route_balance_ports} {
    route_parasitics
    set remeasure {
        global_route -end_incremental -congestion_report_file [report_file global_route.balance.rpt]
        route_parasitics
        global_route -start_incremental
    }
    global_route -start_incremental
    if {[info exists port_leaf_reach_um] && [info exists route_balance_leaves] && $route_balance_leaves} {
        balance_port_leaves "global route" $remeasure
    }
    balance_port_registers "global route" $remeasure
    global_route -end_incremental -congestion_report_file [report_file global_route.balance.rpt]
    route_parasitics
}

# ------------------------------------------------------------------------------
# Tile clock pins on the global routes
# ------------------------------------------------------------------------------

# The tree builder balances the tiles' clock pins on placement estimates,
# which the global routes do not keep: the release run's routed pins came
# 48.1 ps apart, and a column tree of the tiles' own that was within 8.3 ps
# on placement read 386.6 to 433.4 ps here (trial top_cts_9d). A level that
# names route_block_tolerance_ps brings every pin within that of the latest
# on these parasitics, by clock buffers beside the pin.
if {[info exists route_block_masters] && [info exists route_block_tolerance_ps]} {
    route_parasitics
    set remeasure {
        global_route -end_incremental -congestion_report_file [report_file global_route.balance.rpt]
        route_parasitics
        global_route -start_incremental
    }
    global_route -start_incremental
    set before_trim [cell_masters]
    balance_block_clock_pins "global route" $route_block_masters $clock_root_buffer \
        $route_block_tolerance_ps $route_block_max $remeasure
    place_new_cells $before_trim
    global_route -end_incremental -congestion_report_file [report_file global_route.balance.rpt]
    route_parasitics
    report_block_clock_pins "global route" $route_block_masters
}

# ------------------------------------------------------------------------------
# Hold on the global routes
# ------------------------------------------------------------------------------

# Hold is repaired here, where the port registers and the tiles' clock pins
# have their last places and the clock nets their routes: after the tree's
# hold repair on placement estimates, global route and the stage on
# extracted wires moved 189 and 137 port registers, and the tree's 2,495
# delay cells were sized for arrivals that no longer held (release run
# release_1_1). Paths into a tile are repaired with route_block_hold_ps more
# uncertainty at its clock pin, for the difference between these
# parasitics and the extracted wires (run top_route_7b: +26 ps repaired on
# estimates, +10.8 ps at sign-off into tile 1), not for the tile's views,
# whose boundary tables carry their own hold.
if {[info exists route_hold_repair] && $route_hold_repair} {
    global_route -start_incremental
    repair_parasitics
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
    }
    set block_clock_pins {}
    if {[info exists route_block_hold_ps]} {
        set sdc_file [open $func_sdc]
        set sdc_text [read $sdc_file]
        close $sdc_file
        if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
            utl::error FLW 125 "global route: no hold uncertainty in $func_sdc"
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] in $route_block_masters} {
                lappend block_clock_pins [get_pins [$inst getName]/$macro_clock_pin]
            }
        }
        set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $route_block_hold_ps}] $block_clock_pins
    }
    set before_hold [cell_masters]
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

    # Delay cells on a net into a tile's pin go beside the pin, so that the
    # net's own driver drives the long link. Beside the pin a delay cell
    # drives a short wire and delays less, so hold is repaired once more
    # after the move, and those cells move too.
    set moved 0
    if {[info exists hold_block_masters]} {
        lassign [hold_cells_to_block_pins $before_hold $hold_block_masters $hold_block_reach_um] chains moved
        utl::info FLW 126 "global route: $moved hold cells on $chains nets into block pins moved beside the pins"
    }
    place_new_cells $before_hold
    global_route -end_incremental -congestion_report_file [report_file global_route.hold.rpt]
    route_parasitics
    if {$moved} {
        global_route -start_incremental
        repair_parasitics
        set before_round [cell_masters]
        repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
        lassign [hold_cells_to_block_pins $before_round $hold_block_masters $hold_block_reach_um] chains moved
        utl::info FLW 126 "global route: $moved more hold cells on $chains nets into block pins moved beside the pins"
        place_new_cells $before_round
        global_route -end_incremental -congestion_report_file [report_file global_route.hold_round.rpt]
        route_parasitics
    }

    # Slew and capacitance once more, for the nets that the delay cells
    # changed: a link whose delay cells moved to its far end gets its
    # repeaters at the driver.
    set wire_options {}
    if {[info exists max_wire_um]} {
        set wire_options [list -max_wire_length $max_wire_um]
    }
    global_route -start_incremental
    repair_parasitics
    set before_round [cell_masters]
    repair_design -slew_margin $slew_margin_pct {*}$wire_options
    place_new_cells $before_round
    global_route -end_incremental -congestion_report_file [report_file global_route.hold_slew.rpt]
    route_parasitics
    if {[llength $block_clock_pins]} {
        unset_clock_uncertainty -hold $block_clock_pins
    }
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before_hold [$inst getName]]} {
            incr added
        }
    }
    utl::info FLW 127 "global route: $added cells added by hold repair"
}

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

# A level that clears route_repair is repaired after detailed routing on
# extracted wires instead (eco.tcl).
if {![info exists route_repair] || $route_repair} {
    set wire_options {}
    if {[info exists max_wire_um]} {
        set wire_options [list -max_wire_length $max_wire_um]
    }
    route_parasitics
    repair_design -slew_margin $slew_margin_pct {*}$wire_options
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [report_file global_route.repair_design.rpt]

    route_parasitics
    repair_timing -setup -setup_margin $route_margin_ps -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

    # Slew and capacitance are repaired once more, because timing repair
    # changes the loads of the nets that it touches.
    repair_design -slew_margin $slew_margin_pct {*}$wire_options
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [report_file global_route.repair_timing.rpt]
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_placement -verbose
check_supplies global_route
check_constraints global_route
route_parasitics

write_report global_route.timing.rpt {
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
write_report global_route.electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report global_route.area.rpt {
    report_design_area
    report_cell_usage
}

save_stage 7_global_route.odb
