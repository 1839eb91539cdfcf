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

# The propagated clock of the built tree is timed from here on, and the SDC
# is read again so that the port budgets count from the registers' mean
# clock arrival as sign-off's do.
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Clock arrival at the slow corner, in ps
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# net that brings the clock there a lead ahead of the earliest register
# that drives the SRAM's inputs. The SRAM's hold window is then met by the
# registers' clock-to-output, and its read data reach their registers after
# their hold window. Candidates are the outputs of the tree's buffers on the
# net that the SRAM was on, none behind a clock gate; the estimate adds a
# buffer's delay and the wire's over the Manhattan distance.
set micron [$block getDbUnitsPerMicron]
set detached_names {}
foreach entry $detached {
    lappend detached_names [[[lindex $entry 0] getInst] getName]
}
set sram_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set sram_buffer_count  0
foreach entry $detached {
    lassign $entry iterm source
    set sram [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set launch {}
    foreach pin [get_fanin -to [get_pins -of_objects [get_cells $sram] -filter "direction == input"] \
                     -startpoints_only -flat] {
        # SRAMs that are off the clock net have no arrival yet and are left out
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin is_register_clock] && $owner ni $detached_names} {
            lappend launch [clock_arrival $pin]
        }
    }
    if {![llength $launch]} {
        utl::error FLW 60 "cts: no register drives $sram"
    }
    set earliest [tcl::mathfunc::min {*}$launch]
    set target   [expr {$earliest - $sram_clock_lead_ps}]

    set nearest ""
    set best    inf
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_* [$buffer getName]]} continue
        set output [$buffer findITerm Y]
        set net    [$output getNet]
        if {$net eq "NULL" || [tree_source [[$buffer findITerm A] getNet]] ne $source} continue
        lassign [$output getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
        set arrival  [expr {[clock_arrival [get_pins [$buffer getName]/Y]] + $sram_buffer_ps \
                                + $distance * $clock_wire_ps_per_um}]
        set cost     [expr {abs($arrival - $target)}]
        if {$cost < $best} {
            set best    $cost
            set nearest [list $buffer $net $arrival $distance]
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 61 "cts: no tree buffer of $source for $sram"
    }
    lassign $nearest buffer net arrival distance

    set name     clkbuf_sram_[incr sram_buffer_count]
    set driver   [odb::dbInst_create $block $sram_buffer_master $name]
    set sram_net [odb::dbNet_create $block ${name}_net]
    $sram_net setSigType CLOCK
    $driver setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $sram_net
    $iterm connect $sram_net
    utl::info FLW 62 [format "cts: %s clocked by %s from %s (%.1f um): estimate %.1f ps for a target of %.1f ps (earliest driving register %.1f ps)" \
        $sram $name [$buffer getName] $distance $arrival $target $earliest]
    lappend sram_clock_pins [list $sram $sram/$macro_clock_pin $target]
}

global_connect
detailed_placement
estimate_parasitics -placement

if {[info exists sram_clock_pins]} {
    foreach entry $sram_clock_pins {
        lassign $entry sram pin target
        utl::info FLW 63 [format "cts: %s clock arrival %.1f ps for a target of %.1f ps" \
            $sram [clock_arrival [get_pins $pin]] $target]
    }
}

write_report cts.tree.rpt {
    report_clock_skew
    report_clock_latency
}

# ------------------------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------------------------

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
