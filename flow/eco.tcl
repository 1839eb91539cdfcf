# ==============================================================================
# eco.tcl    Repair on extracted wires after detailed routing
# ==============================================================================

source flow/common.tcl
load_stage 8_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef

# Nets that repair changes are estimated from their placement; the rest keep
# their extracted wires. Without a source for the estimate, timing repair
# saw new nets without wires and made no move.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_route.spef
}

write_report eco.before.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
}

# ------------------------------------------------------------------------------
# Netlist snapshot
# ------------------------------------------------------------------------------

# Each net's pins with their cells' places, and each cell's master. A net
# whose snapshot changes loses its wires and is routed again.
proc net_snapshot {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set snapshot [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [net_snapshot $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The global router is started in incremental mode ahead of any edit, so
# that it keeps the routed nets' guides and takes up only the changed ones.
set_global_route_layers
global_route -start_incremental

# Long wires get repeaters whatever their slew, since timing repair could not
# buffer a wire between two tiles' pins (RSZ-0075).
set wire_options {}
if {[info exists max_wire_um]} {
    set wire_options [list -max_wire_length $max_wire_um]
}
repair_design -slew_margin $slew_margin_pct {*}$wire_options
# Buffer removal is left out: on a routed database the incremental router
# could not merge the routes of a removed buffer's two nets and stopped the
# stage with GRT-0703 at the first move (run top_route_4t's ECO).
repair_timing -setup -setup_margin $route_margin_ps -repair_tns 100 -skip_buffer_removal
# A level that names hold cells lets hold repair use the kit's delay
# cells, which its cell choices otherwise keep out with the other
# fractional-drive cells.
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
# Hold into a hardened block reads worse on the flat netlist than through
# the block's timing model. A level that names such a margin repairs the
# paths into the blocks' pins to that much more: their clock pins take the
# SDC's hold uncertainty plus the margin, which replaces the clock's own
# uncertainty there. The uncertainty is set for repair only; sign-off reads
# the SDC alone.
if {[info exists block_hold_margin_ps]} {
    set sdc_file [open $func_sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
        utl::error FLW 82 "eco: no hold uncertainty in $func_sdc"
    }
    set block_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $block_hold_masters} {
            lappend block_clock_pins [get_pins [$inst getName]/$macro_clock_pin]
        }
    }
    if {![llength $block_clock_pins]} {
        utl::error FLW 83 "eco: no instance of $block_hold_masters"
    }
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $block_hold_margin_ps}] $block_clock_pins
    utl::info FLW 84 [format "eco: hold into %d block clock pins repaired with %.1f ps of uncertainty" \
        [llength $block_clock_pins] [expr {$sdc_hold_uncertainty + $block_hold_margin_ps}]]
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
if {[info exists block_hold_margin_ps]} {
    set block_inputs {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $block_clock_pins] -filter "direction == input"] {
        if {[get_name $pin] ne $macro_clock_pin} {
            lappend block_inputs $pin
        }
    }
    write_report eco.blocks.rpt {
        report_checks -path_delay min -scenes ff -to $block_inputs -group_path_count 5 -fields {slew cap} -digits 1
    }
    unset_clock_uncertainty -hold $block_clock_pins
}
repair_design -slew_margin $slew_margin_pct {*}$wire_options

# Cells that kept their master stay where they are routed; new and resized
# cells are legalized around them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets whose pins or their cells changed are counted, and every net
# loses its wires and is routed again on its guides: the global router
# gives the changed nets new guides and the others keep theirs. With the
# unchanged nets' wires kept, the detailed router reported thousands of
# pins not visited and stopped on a broken net (run top_route_5b's ECO).
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_snapshot $net]} {
        incr changed
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 80 "eco: $changed nets changed by repair, every net routed again, [llength $locked] cells held in place"

global_route -end_incremental -congestion_report_file [report_file eco.congestion.rpt]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
detailed_route \
    -output_drc           [report_file eco.drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose              1

if {![design_is_routed]} {
    utl::error FLW 81 "eco: nets are left unrouted"
}
global_connect
check_supplies eco

write_report eco.area.rpt {
    report_design_area
    report_cell_usage
}

save_stage 8_eco.odb
