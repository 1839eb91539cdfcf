# ==============================================================================
# eco_functional.tcl    Functional ECO on the routed top
# ==============================================================================

source flow/common.tcl
source flow/vandalia_edc.eco1.tcl
source flow/eco_common.tcl

# The start is the released routed top; everything is written to the ECO's
# own folder.
set start_database $::env(ECO_START)
set build_dir      $::env(ECO_BUILD)
set prefix         $::env(ECO_PREFIX)
file mkdir $build_dir/reports

read_db $start_database
read_libraries
set_wire_models
set_cell_choices
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routed nets and cells by name
# ------------------------------------------------------------------------------


set nets_file [open $build_dir/start.nets w]
set nets [dict create]
foreach net [$block getNets] {
    set driver -
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            break
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver port
        }
    }
    puts $nets_file "[plain [$net getName]] $driver"
    dict set nets [plain [$net getName]] $net
}
close $nets_file

set instances [dict create]
set start_file [open $build_dir/start.instances w]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
    puts $start_file [$inst getName]
}
close $start_file


set snapshot [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [net_snapshot $net]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set liberty_args {}
foreach flavour {L R} {
    foreach file [liberty_files $flavour SS] {
        lappend liberty_args --liberty $file
    }
}
exec $::env(ECO_PYTHON) flow/eco_patch.py \
    --released $::env(ECO_RELEASED) --patched $::env(ECO_PATCHED) \
    --database-nets $build_dir/start.nets {*}$liberty_args --work $build_dir \
    --prefix $prefix --out $build_dir/patch.json --tcl $build_dir/patch.tcl >@ stdout
source $build_dir/patch.tcl
if {[llength $eco_registers_removed]} {
    utl::error FLW 100 "eco: the patch removes registers ($eco_registers_removed), which this stage does not handle"
}


proc net_of {kind name} {
    global nets block
    if {$kind eq "old"} {
        if {![dict exists $nets $name]} {
            utl::error FLW 101 "eco: net $name is not in the start database"
        }
        return [dict get $nets $name]
    }
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block [escaped $name]]
    }
    return [dict get $nets $name]
}

proc instance_of {name} {
    global instances
    if {![dict exists $instances $name]} {
        utl::error FLW 102 "eco: instance $name is not in the start database"
    }
    return [dict get $instances $name]
}

# A netlist cannot give a cell and a net one name, so the output net takes
# a suffix.
foreach entry $eco_renamed {
    lassign $entry name net_name new_name
    [instance_of $name] rename [escaped $new_name]
    [net_of old $net_name] rename [escaped ${new_name}q]
    utl::info FLW 112 "eco: register $name renamed $new_name, its output $net_name ${new_name}q"
}

# The global router is started in incremental mode ahead of the other
# edits, so that it takes up each net that they create or change. Started
# after the edits, it left every new net unrouted (run eco1_route_1). The
# renames come first: with them inside it, the router stopped with a
# segmentation fault at its end (run eco1_route_4).
set_global_route_layers
global_route -start_incremental

set db [ord::get_db]
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    dict set instances $name $inst
    lappend new_cells $inst
    foreach {pin kind net} $pins {
        [$inst findITerm $pin] connect [net_of $kind $net]
    }
}

# Sinks move to the patched logic; what drove them before is swept below.
set seeds {}
foreach entry $eco_reconnect {
    lassign $entry name pin kind net
    set iterm [[instance_of $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend seeds [$old getName]
    }
    $iterm disconnect
    $iterm connect [net_of $kind $net]
}
utl::info FLW 103 "eco: [llength $new_cells] cells added, [llength $eco_reconnect] sinks reconnected"

# Each start net that feeds new cells does so through one new buffer, so
# that its driver takes one load more and repair can buffer the new loads
# without touching start cells: taken directly, one start driver took 196
# new loads, and repair stopped when it tried to buffer them among the
# start cells' pins (RSZ-3006, run eco1_route_7).
set new_cell_set [dict create]
foreach inst $new_cells {
    dict set new_cell_set [$inst getName] 1
}
set fanout_master [$db findMaster $eco_fanout_buffer]
set fanout_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match $prefix* [$net getName]]} continue
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $new_cell_set [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {![llength $new_loads]} continue
    incr fanout_buffers
    set buffer [odb::dbInst_create $block $fanout_master ${prefix}fanout_$fanout_buffers]
    set output [odb::dbNet_create $block ${prefix}fanout_net_$fanout_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    lappend new_cells $buffer
}
utl::info FLW 113 "eco: $fanout_buffers start nets feed the new cells through a buffer each"


# ------------------------------------------------------------------------------
# Added registers
# ------------------------------------------------------------------------------

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc centre_of {net skip} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        return {}
    }
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

set scan_master [$db findMaster $scan_flop_master]
set added_registers {}
foreach entry $eco_registers {
    lassign $entry name output kind d_net
    set register [odb::dbInst_create $block $scan_master [escaped $name]]
    dict set instances $name $register
    lappend added_registers $register
    [$register findITerm D] connect [net_of $kind $d_net]
    [$register findITerm QN] connect [net_of new $output]
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# A cell whose output drives nothing any more is removed, and its inputs are
# looked at in turn. Registers, macros and clock cells stay.
proc net_has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# Nets left without pins are destroyed only after the incremental global
# route has ended: destroyed inside it, 1,214 of them stopped the router
# with a segmentation fault at its end (run eco1_route_5).
set removed {}
set empty_nets {}
set worklist $seeds
while {[llength $worklist]} {
    set net [$block findNet [lindex $worklist 0]]
    set worklist [lrange $worklist 1 end]
    if {$net eq "NULL" || [net_has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lappend empty_nets [$net getName]
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} $master] || [[$inst getMaster] isBlock]} continue
    if {[llength [$inst getITerms]] && [string match clk* [$inst getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed "[$inst getName] $master"
    dict unset instances [plain [$inst getName]]
    odb::dbInst_destroy $inst
    lappend empty_nets [$net getName]
    lappend worklist {*}$inputs
}
set removed_file [open $build_dir/reports/eco.removed.rpt w]
puts $removed_file [join $removed "\n"]
close $removed_file
utl::info FLW 106 "eco: [llength $removed] cells without loads removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# New cells start at the centre of their placed neighbours, in passes, so
# that a cell between two new ones follows them.
foreach pass {1 2 3 4} {
    foreach inst [concat $new_cells $added_registers] {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set centre [centre_of $net $inst]
            if {[llength $centre]} {
                incr sum_x [lindex $centre 0]
                incr sum_y [lindex $centre 1]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst [concat $new_cells $added_registers] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 107 "eco: cell [$inst getName] has no placed neighbour"
    }
}

# Each added register is a scan flop like every other, clocked from the
# leaf of the nearest register on the ungated tree, and stitched into that
# register's chain just ahead of it.
foreach register $added_registers {
    lassign [$register getLocation] x y

    set nearest {}
    set best 1e18
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $register} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match $leaf_clock_pattern [$clock getName]]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$register findITerm SE] connect [[$nearest findITerm SE] getNet]
    set chain_in [$nearest findITerm SI]
    set previous [$chain_in getNet]
    $chain_in disconnect
    [$register findITerm SI] connect $previous
    $chain_in connect [[$register findITerm QN] getNet]
    utl::info FLW 105 [format "eco: register %s beside %s (%.1f um), leaf %s, ahead of it in its chain" \
        [$register getName] [$nearest getName] [expr {$best / double($micron)}] \
        [[[$nearest findITerm CLK] getNet] getName]]
}


# Fillers give way only within a window around each new cell.
set fillers_removed [remove_fillers_near [concat $new_cells $added_registers] $eco_fill_window_um]
utl::info FLW 108 "eco: $fillers_removed fillers removed around the new cells"

set moved_cells [concat $new_cells $added_registers]
set moved_set [dict create]
foreach inst $moved_cells {
    dict set moved_set [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $moved_set [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Repair of the patch
# ------------------------------------------------------------------------------

# The patch's cells come from synthesis at their smallest sizes, and old
# drivers take new loads: on the first routed patch sign-off found 813 pins
# over the slew limit, 4 over capacitance, and setup -0.54 ns from
# u_capture.packet_select into the rebuilt packet_kernel_write_data cones
# (run eco1_route_6). Every start cell is held as it is, so repair sizes
# only the new cells and adds buffers. Nets are estimated from placement.
set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
# The registers whose inputs were reconnected stay free, since repair may
# buffer the new nets into them, and a start cell that repair resizes all
# the same takes its own master back.
set sinks [dict create]
foreach entry $eco_reconnect {
    dict set sinks [[instance_of [lindex $entry 0]] getName] 1
}
set held {}
set start_masters [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $moved_set [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    dict set start_masters [$inst getName] [$inst getMaster]
    if {[dict exists $sinks [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}

# Start nets are held too: on placement estimates repair took up start nets
# that the patch had not touched (RSZ-3006 on _04194_, run eco1_route_8).
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $snapshot [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
write_report eco.repair_before.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
repair_design -slew_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal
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
utl::info FLW 114 "eco: $reverted start cells that repair resized take their masters back"
write_report eco.repair_after.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
}
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        lappend moved_cells $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ECO_STOP=placement ends the stage here with the placed database, which
# the proof of equivalence can read before the stage is routed.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placement"} {
    save_stage eco_placed.odb
    exit
}

set fill_cells {}
foreach flavour [lsort -unique [concat $flavours R]] {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ${prefix}FILLER_ $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires; the global router
# keeps every other net's guide and gives the changed ones new guides.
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
utl::info FLW 109 "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [report_file eco.congestion.rpt]
foreach name [lsort -unique $empty_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
detailed_route \
    -output_drc           [report_file eco.drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose              1
if {![design_is_routed -verbose]} {
    utl::error FLW 110 "eco: nets are left unrouted"
}
global_connect
check_supplies eco

write_report eco.area.rpt {
    report_design_area
    report_cell_usage
}
save_stage 8_route.odb
