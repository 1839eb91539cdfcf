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
# The constraints come after the wires: their port budgets take as
# reference the register nearest the mean clock arrival when they are read,
# and read on estimates they took one whose arrival on the extracted wires
# lay 20 ps from sign-off's, so that the session read +13 ps on the port
# path that sign-off failed by 7.6 ps (run eco1_repair_5, stopped).
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_route.spef
}
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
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

# Start paths that the patch slowed
# Run eco1_repair_4 failed sign-off by 7.6 ps at SS on a path of start
# cells only, from the port pkt_out_ready into the register
# pkt_out_data[14], which had 14.1 ps in release 1.1 (both read on
# sign-off's extraction): the ECO's fanout buffer on the start net of
# _09134_ (AO21x1) cost 9 ps through it and the next stage's slew, and the
# reroute of its neighbours added 1.8 fF to the 44 um wire behind _09222_,
# another 12 ps. Start cells keep their places and wires, so such a path
# is mended only by a start cell's threshold: each combinational start cell
# on a path inside the margin takes the SLVT flavour of its own cell, whose
# footprint and pins are the same, so that nothing moves and no wire
# changes. Registers, clock cells and hold delay cells keep their masters.
# Start cells on paths within 10 ps of setup take the SLVT flavour, in up to
# three rounds over the 200 worst endpoints.
set eco_vt_swap_margin_ps 10
set eco_vt_swap_rounds    3
set eco_vt_swap_paths     200
proc swap_flavour_name {name} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        return ${stem}SL
    }
    return ""
}
set swapped_names {}
for {set round 1} {$round <= $eco_vt_swap_rounds} {incr round} {
    set swaps 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $eco_vt_swap_margin_ps \
                          -group_path_count $eco_vt_swap_paths -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![dict exists $start_cells [$inst getName]]} continue
            if {[lsearch -exact $swapped_names [$inst getName]] >= 0} continue
            set master [$inst getMaster]
            # Delay cells stay as slow as hold repair made them
            if {[$master isSequential] || [$master isBlock] || [string match HB* [$master getName]]} continue
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clock_cell 1
                }
            }
            if {$clock_cell} continue
            set name [swap_flavour_name [$master getName]]
            if {$name eq ""} continue
            set fast [[ord::get_db] findMaster $name]
            if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} continue
            $inst swapMaster $fast
            lappend swapped_names [$inst getName]
            incr swaps
        }
    }
    utl::info FLW 124 "eco repair: round $round, $swaps start cells on paths within $eco_vt_swap_margin_ps ps of setup take the SLVT flavour"
    if {$swaps == 0} break
}

# Hold into the tiles
# The tile's views read hold at FF from the top into the tiles 12.4 ps
# better than flat timing of the same netlists (release run release_1_1),
# and the ECO's route put 2.2 fF on the clock leaf net clkbuf_leaf_3_clk
# into tile 1, whose clock pin then came 1.9 ps later: flat timing read
# -3.0 ps at FF into g_tile[1].u_tile/in_data[28], which the views read
# +9.7 ps (run eco1_repair_4). A tile data pin whose hold at FF reads less
# than the views' measured gap, with setup to spare, gets one delay cell
# ahead of it, beside the pin.
set tile_hold_margin_ps  13
set tile_hold_setup_ps   200
set tile_hold_master     HB2xp67_ASAP7_75t_L
set tile_hold_cells      {}
foreach tile [get_cells -quiet g_tile*] {
    foreach pin [get_pins -of_objects $tile -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin_name [get_full_name $pin]
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || abs($hold) > 1e6 || $hold >= $tile_hold_margin_ps} continue
        if {![string is double -strict $setup] || $setup < $tile_hold_setup_ps} {
            utl::warn FLW 126 "eco repair: $pin_name holds by $hold ps at FF, but setup has $setup ps, no delay cell"
            continue
        }
        set box  [$iterm getBBox]
        set name ${prefix}tile_hold_[llength $tile_hold_cells]
        insert_buffer -buffer_cell $tile_hold_master -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name $name -net_name ${name}_net
        # The command may number the name that it is given: the cell is
        # the pin's new driver.
        set cell NULL
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set cell [$driver getInst]
            }
        }
        if {$cell eq "NULL" || [[$cell getMaster] getName] ne $tile_hold_master} {
            utl::error FLW 128 "eco repair: no delay cell drives $pin_name after its insertion"
        }
        lappend tile_hold_cells $cell
        utl::info FLW 127 [format "eco repair: %s holds by %.1f ps at FF through the views, %s ahead of it, %.1f ps after" \
            $pin_name $hold [$cell getName] [get_property $pin slack_min]]
    }
}
if {[llength $tile_hold_cells]} {
    remove_fillers_near $tile_hold_cells $eco_fill_window_um
}

set swap_report [open [report_file eco.vt_swaps.rpt] w]
puts $swap_report "Start cells that took the SLVT flavour of their own cell (flow/eco_repair.tcl)"
foreach name [lsort $swapped_names] {
    puts $swap_report "$name [[[$block findInst $name] getMaster] getName]"
}
close $swap_report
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
