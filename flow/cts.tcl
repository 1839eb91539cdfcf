# ==============================================================================
# cts.tcl    Clock tree and post-tree timing repair
# ==============================================================================

source flow/common.tcl
source flow/clock_balance.tcl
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
# Relays on long tree nets
# ------------------------------------------------------------------------------

# A tree buffer whose sinks lie far from it drives them over one long wire.
# In run top_route_5d one buffer in the channel between tiles 1 and 2 drove
# 17 leaf buffers and 13 capture registers over 90 um into SRAM A's channel:
# 275.6 ps of clock slew at TT at those registers and 8 slew misses at the
# leaf buffers' inputs. A level that names clock_relay_distance_um gives
# each tree net whose sinks' centre lies further than that from its driver
# and that has at least clock_relay_min_sinks sinks, none of them a macro,
# a relay buffer at the centre of its sinks beyond half that distance, which
# then drives them. The tree's own balance of those sinks is then measured
# again by the steps below (SRAM branches, port registers, hold repair).
if {[info exists clock_relay_distance_um]} {
    set relay_master [[ord::get_db] findMaster $clock_root_buffer]
    set relay_micron [$block getDbUnitsPerMicron]
    set relays 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set sinks {}
        set sum_x 0.0
        set sum_y 0.0
        set macro_sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_sink 1
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        # The macro tree, balanced to the tiles' insertion delay, and nets
        # with few sinks keep their wires.
        if {$macro_sink || [llength $sinks] < $clock_relay_min_sinks} continue
        set centre_x [expr {$sum_x / [llength $sinks]}]
        set centre_y [expr {$sum_y / [llength $sinks]}]
        set reach [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($relay_micron)}]
        if {$reach <= $clock_relay_distance_um} continue
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign $sink iterm x y
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($relay_micron) > $clock_relay_distance_um / 2.0} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set relay_x [expr {int($sum_x / [llength $far])}]
        set relay_y [expr {int($sum_y / [llength $far])}]
        incr relays
        set relay  [odb::dbInst_create $block $relay_master clkbuf_relay_$relays]
        set output [odb::dbNet_create $block clknet_relay_$relays]
        $output setSigType CLOCK
        $relay setLocation $relay_x $relay_y
        $relay setPlacementStatus PLACED
        [$relay findITerm A] connect $net
        [$relay findITerm Y] connect $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        utl::info FLW 64 [format "cts: relay clkbuf_relay_%d on %s at (%.1f, %.1f) um drives %d of its %d sinks, whose centre lay %.1f um from the driver" \
            $relays [$net getName] [expr {$relay_x / double($relay_micron)}] [expr {$relay_y / double($relay_micron)}] \
            [llength $far] [llength $sinks] $reach]
    }
    global_connect
}

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# The built tree's propagated clock is timed from here on. The SDC is read
# again once the SRAMs and port registers have their clock nets, so that the
# port budgets count from the registers' mean clock arrival as sign-off's do.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at the slow corner, in ps
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Each SRAM is clocked a lead ahead of the earliest register that drives its
# inputs, so that the SRAM's hold window is met by the registers'
# clock-to-output and its read data reach their registers after their hold
# window. The tree has no net near the SRAMs that arrives that early: the
# nearest within 60 um came 110 to 165 ps late, and an unbuffered wire from
# further away came 100 to 245 ps later than its estimate (runs top_cts_3
# and top_cts_4). So each SRAM gets a branch of its own: a chain of clock
# buffers from a tree net that arrives at least sram_chain_slack_ps
# ahead of the target, spread evenly from that net's driver to the SRAM's
# pin. The net is the one whose arrival, plus the chain's delay estimated
# at sram_chain_ps_per_um, comes nearest the target from below. The chain's
# length is searched with the arrival measured at the SRAM's pin, and the
# length nearest the target is kept.
set micron [$block getDbUnitsPerMicron]
set detached_names {}
foreach entry $detached {
    lappend detached_names [[[lindex $entry 0] getInst] getName]
}
set sram_buffer_master [[ord::get_db] findMaster $clock_root_buffer]

# A chain of clock buffers one every 43 um took 0.8 ps a micron (run
# top_cts_4: 170 ps over 214 um)
set sram_chain_ps_per_um 0.8

# A chain of count buffers named name_1 to name_count from net to iterm. The
# first stands at the tap, beside the driver of the tree net, and the others
# evenly from there toward the pin, so that no stretch of the chain is left
# to the tree net's own wire. With the first buffer one step from the tap,
# SRAM B's tap wire of 167 um took 430 ps on global-route parasitics (run
# top_route_3r).
proc build_chain {net from_x from_y to_x to_y iterm count name} {
    global block sram_buffer_master
    set chain {}
    set previous $net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_net]
        $output setSigType CLOCK
        set x [expr {int($from_x + ($to_x - $from_x) * ($index - 1) / double($count))}]
        set y [expr {int($from_y + ($to_y - $from_y) * ($index - 1) / double($count))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        lappend chain $buffer $output
        set previous $output
    }
    $iterm connect $previous
    return $chain
}

proc destroy_chain {chain iterm} {
    $iterm disconnect
    foreach {buffer output} $chain {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Measured arrival at the SRAM's clock pin with a chain of count buffers
proc chain_arrival {net from_x from_y to_x to_y iterm count name pin} {
    set chain [build_chain $net $from_x $from_y $to_x $to_y $iterm $count $name]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin]]
    destroy_chain $chain $iterm
    return $arrival
}

set sram_count 0
foreach entry $detached {
    lassign $entry iterm source
    set sram [[$iterm getInst] getName]
    set pin  $sram/$macro_clock_pin
    lassign [$iterm getAvgXY] found pin_x pin_y

    set launch {}
    foreach launch_pin [get_fanin -to [get_pins -of_objects [get_cells $sram] -filter "direction == input"] \
                            -startpoints_only -flat] {
        # SRAMs that are off the clock net have no arrival yet and are left out
        set owner [get_full_name [get_cells -of_objects $launch_pin]]
        if {[get_property $launch_pin is_register_clock] && $owner ni $detached_names} {
            lappend launch [clock_arrival $launch_pin]
        }
    }
    if {![llength $launch]} {
        utl::error FLW 60 "cts: no register drives $sram"
    }
    set earliest [tcl::mathfunc::min {*}$launch]
    set target   [expr {$earliest - $sram_clock_lead_ps}]

    # The tree net whose estimate comes nearest the target from below, or
    # else the one with the earliest estimate
    set nearest {}
    set earliest_net {}
    foreach buffer [$block getInsts] {
        set name [$buffer getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_sram_* $name]} continue
        set output [$buffer findITerm Y]
        set net    [$output getNet]
        if {$net eq "NULL" || [tree_source [[$buffer findITerm A] getNet]] ne $source} continue
        lassign [$output getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
        set arrival  [clock_arrival [get_pins $name/Y]]
        set estimate [expr {$arrival + $distance * $sram_chain_ps_per_um}]
        set candidate [list $net $x $y $distance $arrival $name $estimate]
        if {$arrival <= $target - $sram_chain_slack_ps && $estimate <= $target
            && (![llength $nearest] || $estimate > [lindex $nearest 6])} {
            set nearest $candidate
        }
        if {![llength $earliest_net] || $estimate < [lindex $earliest_net 6]} {
            set earliest_net $candidate
        }
    }
    if {![llength $nearest]} {
        if {![llength $earliest_net]} {
            utl::error FLW 61 "cts: no tree buffer of $source for $sram"
        }
        set nearest $earliest_net
    }
    lassign $nearest net from_x from_y distance arrival from estimate

    # The shortest chain that reaches the target, or the one before it,
    # whichever is nearer; arrival grows with the chain's length
    set name   clkbuf_sram_[incr sram_count]
    set low    [expr {max(1, int(ceil($distance / $sram_chain_spacing_um)))}]
    set high   $sram_chain_max
    set tried  {}
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        set measured [chain_arrival $net $from_x $from_y $pin_x $pin_y $iterm $middle $name $pin]
        dict set tried $middle $measured
        if {$measured >= $target} {
            set high $middle
        } else {
            set low [expr {$middle + 1}]
        }
    }
    foreach count [list [expr {$low - 1}] $low] {
        if {$count >= 1 && ![dict exists $tried $count]} {
            dict set tried $count [chain_arrival $net $from_x $from_y $pin_x $pin_y $iterm $count $name $pin]
        }
    }
    set best {}
    dict for {count measured} $tried {
        if {![llength $best] || abs($measured - $target) < abs([lindex $best 1] - $target)} {
            set best [list $count $measured]
        }
    }
    lassign $best count measured
    build_chain $net $from_x $from_y $pin_x $pin_y $iterm $count $name
    utl::info FLW 62 [format "cts: %s clocked through %d buffers from %s (%.1f ps, %.1f um away): %.1f ps measured for a target of %.1f ps (earliest driving register %.1f ps)" \
        $sram $count $from $arrival $distance $measured $target $earliest]
    lappend sram_clock_pins [list $sram $pin $target]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tile clock pins at one arrival
# ------------------------------------------------------------------------------

# The tiles are identical and stand in one column, and the tree gave their
# clock pins 231.8 to 279.9 ps at SS once routed (48.1 ps apart, a clean
# build of the release run's commit): every link between tiles, the wrap
# link and each path from the top's registers into a tile then saw that
# skew, and the tile whose pin came late took the tightest hold. Each pin
# is brought to one target by a chain of clock buffers beside the pin,
# whose length is searched with the arrival measured at the pin, as for the
# SRAMs. The target is the later of the latest pin and the arrival that
# brings the tile's registers, by the insertion delay that its slow view
# carries (midway between its shortest and longest clock tree path), to the
# mean arrival of the top's registers: a clock pin cannot be made earlier,
# and the tiles' setup across the boundary had 287 to 509 ps to spare at
# SS (run top_route_7b), so no deliberate offset is taken.
proc view_insertion_ps {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 95 "cts: no $type in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc block_chain_arrival {net iterm count name pin} {
    global sram_buffer_master
    lassign [beside_block_pin $iterm $sram_buffer_master] x y
    $iterm disconnect
    set chain [build_chain $net $x $y $x $y $iterm $count $name]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin]]
    destroy_chain $chain $iterm
    $iterm connect $net
    return $arrival
}

if {[info exists block_balance_masters]} {
    set block_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_balance_masters} continue
        set iterm [$inst findITerm $macro_clock_pin]
        set pin [$inst getName]/$macro_clock_pin
        lappend block_pins [list $iterm $pin [clock_arrival [get_pins $pin]]]
    }
    if {![llength $block_pins]} {
        utl::error FLW 96 "cts: no instance of $block_balance_masters"
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $block_pins {lindex $entry 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $block_pins {lindex $entry 2}]]
    set top_arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [concat $register_tree_macros $block_balance_masters]} continue
        lappend top_arrivals [clock_arrival $pin]
    }
    set top_mean  [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    set insertion [view_insertion_ps [dict get $macros [lindex $block_balance_masters 0] liberty SS]]
    set aligned   [expr {$top_mean - $insertion}]
    set target    [expr {max($latest, $aligned)}]
    utl::info FLW 97 [format "cts: %d block clock pins from %.1f to %.1f ps at SS; top registers' mean %.1f ps, view insertion %.1f ps, aligned target %.1f ps; target %.1f ps" \
        [llength $block_pins] $earliest $latest $top_mean $insertion $aligned $target]
    # A chain moves the other pins on its tree net too (in trial top_cts_8,
    # one pass left the pins 329.8 to 352.6 ps apart, each within 7 ps of
    # the target when measured alone), so the pins are measured again and
    # balanced in up to block_balance_passes passes. A pass adds buffers
    # only: a pin past the target keeps its chain.
    set block_count 0
    for {set pass 1} {$pass <= $block_balance_passes} {incr pass} {
        estimate_parasitics -placement
        set short {}
        foreach entry $block_pins {
            lassign $entry iterm pin
            set arrival [clock_arrival [get_pins $pin]]
            if {$arrival < $target - $block_balance_tolerance_ps} {
                lappend short [list $iterm $pin $arrival]
            }
        }
        if {![llength $short]} break
        foreach entry $short {
            lassign $entry iterm pin arrival
            set net  [$iterm getNet]
            set name clkbuf_block_[incr block_count]
            # Arrival grows with the chain's length: the first length that
            # reaches the target, or the one before it, whichever is nearer
            set best [list 0 $arrival]
            for {set count 1} {$count <= $block_balance_max} {incr count} {
                set measured [block_chain_arrival $net $iterm $count $name $pin]
                if {abs($measured - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $count $measured]
                }
                if {$measured >= $target} break
            }
            lassign $best count measured
            if {$count > 0} {
                lassign [beside_block_pin $iterm $sram_buffer_master] x y
                $iterm disconnect
                build_chain $net $x $y $x $y $iterm $count $name
            }
            utl::info FLW 98 [format "cts: pass %d, %s %.1f ps, %d clock buffers ahead of it, %.1f ps measured for a target of %.1f ps" \
                $pass $pin $arrival $count $measured $target]
        }
    }
    estimate_parasitics -placement
    set arrivals [lmap entry $block_pins {clock_arrival [get_pins [lindex $entry 1]]}]
    utl::info FLW 99 [format "cts: block clock pins from %.1f to %.1f ps at SS after the chains" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ------------------------------------------------------------------------------
# Tile column
# ------------------------------------------------------------------------------

# The tiles stand in one column with their clock pins on one vertical line,
# each on its tile's north edge, so a binary tree of clock buffers in the
# channels serves them. A pair of tiles is driven by one buffer beside the
# southern pin, and each buffer above stands in the channel midway between
# its two children, so that both of its wires have one length; only the
# pair's own wires differ, by one tile pitch. The column's root is fed from
# the clock port by a chain of buffers down the channels above it, whose
# length brings the tiles' registers, through the insertion delay of the
# tile's slow view, nearest the mean arrival of the top's registers. The
# tree builder has already delayed the top's registers by that insertion
# delay, since it balanced them against the tiles' pins.

# The channel place nearest y above the tile column's pins, in DBU
proc column_place {x y} {
    global column_rows
    set best {}
    foreach row_y $column_rows {
        if {![llength $best] || abs($row_y - $y) < abs($best - $y)} {
            set best $row_y
        }
    }
    return [list $x $best]
}

proc column_buffer {name x y} {
    global block sram_buffer_master column_buffers
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation [expr {int($x - [$sram_buffer_master getWidth] / 2)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    lappend column_buffers $buffer $output
    return $buffer
}

# A subtree over PINS, a list of {iterm x y} from north to south; returns
# its top buffer, the x of its centre and the y of its row
proc column_subtree {pins level index} {
    set name clkbuf_column_${level}_$index
    if {[llength $pins] == 2} {
        lassign [lindex $pins 1] iterm x y
        lassign [beside_block_pin $iterm $::sram_buffer_master] place_x y
        set buffer [column_buffer $name $x $y]
        foreach pin $pins {
            [lindex $pin 0] connect [[$buffer findITerm Y] getNet]
        }
        return [list $buffer $x $y]
    }
    set half [expr {[llength $pins] / 2}]
    lassign [column_subtree [lrange $pins 0 [expr {$half - 1}]] [expr {$level + 1}] [expr {2 * $index}]] north north_x north_y
    lassign [column_subtree [lrange $pins $half end] [expr {$level + 1}] [expr {2 * $index + 1}]] south south_x south_y
    set x [expr {($north_x + $south_x) / 2}]
    set y [expr {($north_y + $south_y) / 2}]
    set buffer [column_buffer $name $x $y]
    [$north findITerm A] connect [[$buffer findITerm Y] getNet]
    [$south findITerm A] connect [[$buffer findITerm Y] getNet]
    return [list $buffer $x $y]
}

# The feed: count buffers from the clock port to the root, the first beside
# the port, so that the port's own net takes no more wire, and the others
# evenly in y along the column's line, each in the channel nearest its share
proc column_feed {source root count} {
    global block column_feed_buffers column_port_place
    set column_feed_buffers {}
    set net [$block findNet $source]
    lassign [[$root findITerm A] getAvgXY] found root_x root_y
    lassign $column_port_place port_x port_y
    set previous $net
    for {set index 1} {$index <= $count} {incr index} {
        if {$index == 1} {
            set x $port_x
            set y $port_y
        } else {
            set y [expr {$port_y + ($root_y - $port_y) * ($index - 1) / double($count)}]
            lassign [column_place $root_x $y] x y
        }
        set buffer [column_buffer clkbuf_column_feed_$index $x $y]
        [$buffer findITerm A] connect $previous
        lappend column_feed_buffers $buffer
        set previous [[$buffer findITerm Y] getNet]
    }
    [$root findITerm A] connect $previous
}

proc column_unfeed {root} {
    global column_feed_buffers
    [$root findITerm A] disconnect
    foreach buffer $column_feed_buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    set column_feed_buffers {}
}

proc column_arrivals {} {
    global column_pins
    estimate_parasitics -placement
    set arrivals {}
    foreach iterm $column_pins {
        lappend arrivals [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tree builder balances the top's registers against the tiles' pins and
# the insertion delay of their views; the tiles' pins then leave the tree,
# whose branches that served only them go, and join the column.
proc remove_empty_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            $output disconnect
            [$inst findITerm A] disconnect
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

set column_pins {}
if {[info exists block_column_masters]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_column_masters} continue
        set iterm [$inst findITerm $macro_clock_pin]
        set column_source [tree_source [$iterm getNet]]
        lappend column_pins $iterm
        $iterm disconnect
    }
    if {![llength $column_pins]} {
        utl::error FLW 120 "cts: no instance of $block_column_masters"
    }
    utl::info FLW 137 "cts: [remove_empty_clock_buffers] tree buffers without sinks removed with the tiles' pins"
}

if {[llength $column_pins]} {
    set column_buffers {}
    set pins {}
    foreach iterm $column_pins {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
    }
    set pins [lsort -integer -decreasing -index 2 $pins]
    set count [llength $pins]
    if {$count < 2 || ($count & ($count - 1))} {
        utl::error FLW 121 "cts: $count tile clock pins, a power of two is needed"
    }

    # The channel places above the pins: each pin's row, and the north band
    set column_rows {}
    foreach pin $pins {
        lassign [beside_block_pin [lindex $pin 0] $sram_buffer_master] x y
        lappend column_rows $y
    }
    lappend column_rows [expr {[[$block getDieArea] yMax] - int($north_band / 2.0 * $micron)}]

    # The clock port, on the north edge, and the first row below it
    set port [$block findBTerm $column_source]
    if {$port eq "NULL"} {
        utl::error FLW 135 "cts: the tiles' clock net $column_source has no port"
    }
    lassign [$port getFirstPinLocation] found port_x port_y
    set top_row 0
    foreach row [$block getRows] {
        set top_row [expr {max($top_row, [[$row getBBox] yMin])}]
    }
    set column_port_place [list $port_x [expr {min($port_y, $top_row)}]]

    lassign [column_subtree $pins 0 0] column_root root_x root_y

    set top_arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [concat $register_tree_macros $block_column_masters]} continue
        lappend top_arrivals [clock_arrival $pin]
    }
    set top_mean  [mean $top_arrivals]
    set insertion [view_insertion_ps [dict get $macros [lindex $block_column_masters 0] liberty SS]]
    set target    [expr {$top_mean - $insertion}]

    # Every feed length is measured, since a short feed drives long wires
    # and can come later than a longer one; the nearest to the target wins
    set best {}
    for {set feed 1} {$feed <= $column_feed_max} {incr feed} {
        column_feed $column_source $column_root $feed
        set measured [mean [column_arrivals]]
        column_unfeed $column_root
        utl::info FLW 136 [format "cts: column feed of %d buffers, tile clock pins at %.1f ps on average" $feed $measured]
        if {![llength $best] || abs($measured - $target) < abs([lindex $best 1] - $target) - 1.0} {
            set best [list $feed $measured]
        }
    }
    lassign $best feed measured
    column_feed $column_source $column_root $feed
    set arrivals [column_arrivals]
    utl::info FLW 122 [format "cts: tile column of %d pins, %d tree buffers and %d feed buffers; top registers' mean %.1f ps, view insertion %.1f ps, target %.1f ps; pins from %.1f to %.1f ps at SS (mean %.1f)" \
        $count [expr {$count - 1}] $feed $top_mean $insertion $target \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    foreach iterm $column_pins arrival $arrivals {
        utl::info FLW 123 [format "cts: %s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival]
    }
    global_connect
}

# ------------------------------------------------------------------------------
# Port registers near the mean arrival
# ------------------------------------------------------------------------------

if {[info exists port_register_window_ps]} {
    if {[info exists port_leaf_reach_um]} {
        balance_port_leaves cts {estimate_parasitics -placement}
    }
    balance_port_registers cts {estimate_parasitics -placement}
}

set ::clock_tree_built 1
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]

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
set wire_options {}
if {[info exists max_wire_um]} {
    set wire_options [list -max_wire_length $max_wire_um]
}
repair_design {*}$wire_options
repair_timing -setup -setup_margin $tree_margin_ps -repair_tns 100
# A level that names hold cells lets hold repair use the kit's delay
# cells, which its cell choices otherwise keep out with the other
# fractional-drive cells.
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
# A level that repairs hold on the global routes (global_route.tcl) leaves
# it alone here.
set tree_hold [expr {![info exists route_hold_repair] || !$route_hold_repair}]
set before_hold [instance_names]
if {$tree_hold} {
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
}
# A delay cell moved beside a block's pin drives a short wire and delays
# less than where repair put it, so hold is repaired once more after the
# move, and the cells that this adds move too.
if {$tree_hold && [info exists hold_block_masters]} {
    foreach round {1 2} {
        lassign [hold_cells_to_block_pins $before_hold $hold_block_masters $hold_block_reach_um] chains moved
        utl::info FLW 100 "cts: round $round, $moved hold cells on $chains nets into block pins moved beside the pins"
        if {!$moved} break
        estimate_parasitics -placement
        repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
    }
}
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
