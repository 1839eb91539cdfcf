# ==============================================================================
# eco_repair.tcl    Repair of an ECO's new cells on extracted wires
# ==============================================================================

source flow/common.tcl
source flow/vandalia_edc.eco1.tcl
source flow/eco_common.tcl

set build_dir $::env(ECO_BUILD)
set prefix    $::env(ECO_PREFIX)

read_db $build_dir/8_route.odb
read_libraries
set_wire_models
set_cell_choices
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start cells and nets
# ------------------------------------------------------------------------------

# The start database's cells, with the renamed registers under their new
# names, stay as they are; so do the nets that the ECO stage left alone.
set start_cells [dict create]
set start_file [open $build_dir/start.instances]
foreach name [split [string trim [read $start_file]] "\n"] {
    dict set start_cells $name 1
}
close $start_file
source $build_dir/patch.tcl
foreach entry $eco_renamed {
    dict set start_cells [escaped [lindex $entry 2]] 1
}

set snapshot [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [net_snapshot $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set held {}
set start_masters [dict create]
set new_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_masters [$inst getName] [$inst getMaster]
        $inst setDoNotTouch 1
        lappend held $inst
    } elseif {![string match *FILLER_* [$inst getName]]} {
        lappend new_cells $inst
    }
}
# A net that reaches any start cell is held, since repair cannot buffer
# among held pins (RSZ-3006 on u_packet_unit.word_data[25], run
# eco1_repair_2). Repair then sizes the new cells and buffers the nets
# among them alone.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $start_cells [[$iterm getInst] getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
            break
        }
    }
}

# New and resized cells need sites beside them.
set fillers_removed [remove_fillers_near $new_cells $eco_fill_window_um]
utl::info FLW 120 "eco repair: [llength $new_cells] new cells, $fillers_removed fillers removed around them"

set_global_route_layers
global_route -start_incremental

# Extracted timing
# The placement estimates that the ECO stage repaired on read setup at SS
# +11.7 ps, and sign-off read -96.7 ps on the routed wires, from
# register_address[15] into packet_kernel_write_data[38] through 12 new
# cells (run eco1_route_9). New nets are estimated from placement, the rest
# keep their extracted wires (flow/eco_extract.tcl).
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_route.spef
}
write_report eco.route_before.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
}

# The fillers' removal and the router's start come first, since the
# estimates refused edits made after them (EST-0104, run eco1_repair_1).
repair_timing -setup -setup_margin $eco_route_setup_margin_ps -repair_tns 100 -skip_buffer_removal
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set reverted 0
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr reverted
    }
}
utl::info FLW 121 "eco repair: $reverted start cells that repair resized take their masters back"
write_report eco.route_after.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $start_cells [$inst getName]] && ![string match *FILLER_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set fill_cells {}
foreach flavour [lsort -unique [concat $flavours R]] {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ${prefix}repair_FILLER_ $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_snapshot $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 122 "eco repair: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [report_file eco.repair_congestion.rpt]

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
detailed_route \
    -output_drc           [report_file eco.repair_drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose              1
if {![design_is_routed -verbose]} {
    utl::error FLW 123 "eco repair: nets are left unrouted"
}
global_connect
check_supplies eco

write_report eco.area.rpt {
    report_design_area
    report_cell_usage
}
save_stage 9_final.odb
write_def $build_dir/9_final.def.tmp
file rename -force $build_dir/9_final.def.tmp $build_dir/9_final.def
