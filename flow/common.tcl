# ==============================================================================
# common.tcl    ASAP7 views, corners and stage checkpoints
# ==============================================================================

set level     $::env(LEVEL)
set build_dir build/$level
source flow/$level.settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# The flow's pinned thread count; a stage gives the same database from the
# same inputs at this count (global placement of the top aside, which runs
# at place_threads).
set flow_threads 8
set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Library views
# ------------------------------------------------------------------------------

# Liberty files of one threshold flavour (L, SL, R) at one corner (SS, FF, TT)
proc liberty_files {flavour corner} {
    global lib_dir
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    return [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc read_lefs {} {
    global lef_dir flavours macros
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour [lsort -unique [concat $flavours R]] {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    dict for {name view} $macros {
        read_lef [dict get $view lef]
    }
}

proc read_libraries {{corners {ss ff}}} {
    global lib_dir flavours macros

    # The kit's SIMPLE libraries carry timing groups on output pins, and its
    # RVT corners differ in a few arcs of cells that the flow never uses.
    suppress_message STA 1212
    suppress_message STA 1111

    # RVT is always read, for the port driver of the specification and the
    # clock gate cell of the RTL wrapper.
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [string toupper $corner]
        foreach flavour [lsort -unique [concat $flavours R]] {
            foreach file [liberty_files $flavour $kit_corner] {
                read_liberty -corner $corner $file
            }
        }
        dict for {name view} $macros {
            if {[dict exists $view liberty $kit_corner]} {
                read_liberty -corner $corner [dict get $view liberty $kit_corner]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Wire models
# ------------------------------------------------------------------------------

proc set_wire_models {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    # The platform's clock wire (51 ohm/um) is far above the upper layers that
    # the tree is routed on, so clock wires are estimated on one of those.
    set_wire_rc -clock -layer $clock_wire_layer
}

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# RVT cells are kept out of synthesis and repair unless the level lists them
proc set_cell_choices {} {
    global dont_use_cells flavours
    set_dont_use $dont_use_cells
    if {"R" ni $flavours} {
        set_dont_use *_ASAP7_75t_R
    }
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc load_stage {database} {
    global build_dir
    read_db $build_dir/$database
    read_libraries
    set_wire_models
    set_cell_choices
}

proc save_stage {database} {
    global build_dir
    write_db $build_dir/$database.tmp
    file rename -force $build_dir/$database.tmp $build_dir/$database
}

proc report_file {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

# Runs the report commands of body into the named report file
proc write_report {name body} {
    utl::redirectFileBegin [report_file $name]
    set failed [catch {uplevel 1 $body} message]
    utl::redirectFileEnd
    if {$failed} {
        utl::error FLW 5 "report $name: $message"
    }
}

# ------------------------------------------------------------------------------
# Constraint reading
# ------------------------------------------------------------------------------

# Every warning while the SDC is read is taken as a fault, so a name that
# matches nothing stops the stage instead of dropping its constraint.
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
    set faults [regexp -all -line -inline {^\[(WARNING|ERROR) STA-.*$} $log]
    if {[llength $faults]} {
        utl::error FLW 2 "$sdc: [llength $faults] constraint warnings, first: [lindex $faults 0]"
    }
    adapt_constraints
}

# The SDC holds scan_en by case analysis in each mode. The flow frees it, so
# that its tree is buffered and the shift paths get hold repair, and gives
# paths from it the ten cycles of the shift clock. Asynchronous inputs get a
# zero input delay, so that the timer reaches their synchronizers, where the
# SDC's set_max_delay still binds.
proc adapt_constraints {} {
    global asynchronous_inputs
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in*}]
    set_multicycle_path -hold  9  -from [get_ports {scan_en scan_in*}]
    foreach port $asynchronous_inputs {
        set_input_delay 0 -clock clk [get_ports $port]
    }
}

# Endpoints without a check, clocks that reach nothing and unclocked
# registers stop the stage.
proc check_constraints {stage} {
    with_output_to_variable findings {
        check_setup -verbose -unconstrained_endpoints -multiple_clock \
            -no_clock -no_input_delay -loops -generated_clocks
    }
    set out [open [report_file $stage.constraints.rpt] w]
    puts $out $findings
    close $out
    if {[string trim $findings] ne ""} {
        puts $findings
        utl::error FLW 3 "$stage: timing constraints are incomplete, see [report_file $stage.constraints.rpt]"
    }
}

# Every supply pin of every instance must be on a supply net.
proc check_supplies {stage} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        utl::error FLW 4 "$stage: [llength $loose] supply pins are not on a supply net, first: [lrange $loose 0 4]"
    }
}

# Routing layers and the global router's capacity adjustments, for global
# routing and the ECO's incremental routing alike. A level that names a
# guard layer routes globally up to it with its capacity taken away, so
# that no guide uses it; detailed routing stops at the level's top layer.
# A level may give single layers an adjustment of their own
# (route_layer_adjustments, a dict of layer and adjustment).
proc set_global_route_layers {} {
    global route_guard_layer max_routing_layer clock_bottom_layer route_adjustment
    if {[info exists route_guard_layer]} {
        set_routing_layers -signal M2-$route_guard_layer -clock $clock_bottom_layer-$route_guard_layer
        set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment
        set_global_routing_layer_adjustment $route_guard_layer 1.0
    } else {
        set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
        set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment
    }
    if {[info exists ::route_layer_adjustments]} {
        dict for {layer adjustment} $::route_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
}

# ------------------------------------------------------------------------------
# Hold delay at a block's input
# ------------------------------------------------------------------------------

# Names of the instances in the database, to tell the cells that a repair
# adds from the rest
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# The place for a cell of MASTER just outside a block, beside the block's
# pin ITERM, on the edge nearest the pin
proc beside_block_pin {iterm master} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set sides [list \
        [expr {abs($pin_x - [$box xMin])}] west \
        [expr {abs($pin_x - [$box xMax])}] east \
        [expr {abs($pin_y - [$box yMin])}] south \
        [expr {abs($pin_y - [$box yMax])}] north]
    switch [lindex [lsort -real -stride 2 -index 0 $sides] 1] {
        west  { set x [expr {[$box xMin] - [$master getWidth]}]; set y $pin_y }
        east  { set x [$box xMax];                               set y $pin_y }
        south { set x $pin_x; set y [expr {[$box yMin] - [$master getHeight]}] }
        north { set x $pin_x; set y [$box yMax] }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# Delay cells that hold repair put on a net into a hardened block's input
# go beside that pin, outside the block, so that the net's own driver, and
# not a delay cell, drives the long wire. Hold repair places its cells near
# the driver: in run top_route_7c, delay cells drove the wrap links into
# tile 0 and the kernel bus into tiles 0 and 1, and 25 pins broke the slew
# limit once routed. A chain is the run of cells new since BEFORE (a dict
# of names), each with one load, that ends at the block's pin; it moves
# when its first cell lies more than REACH_UM from the pin. Returns the
# number of chains and of cells moved.
proc hold_cells_to_block_pins {before block_masters reach_um} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set chains 0
    set moved  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_masters} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set chain {}
            while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {[dict exists $before [$cell getName]]} break
                set input {}
                foreach cell_iterm [$cell getITerms] {
                    if {[$cell_iterm isInputSignal]} {
                        lappend input $cell_iterm
                    }
                }
                if {[llength $input] != 1} break
                lappend chain $cell
                set net [[lindex $input 0] getNet]
            }
            if {![llength $chain]} continue
            lassign [[lindex $chain end] getLocation] first_x first_y
            set reach [expr {(abs($first_x - $pin_x) + abs($first_y - $pin_y)) / double($micron)}]
            if {$reach <= $reach_um} continue
            foreach cell $chain {
                lassign [beside_block_pin $iterm [$cell getMaster]] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            incr chains
            incr moved [llength $chain]
        }
    }
    return [list $chains $moved]
}
