# ==============================================================================
# eco.tcl    Repair on extracted wires after detailed routing
# ==============================================================================

source flow/common.tcl
source flow/clock_balance.tcl
if {[file exists flow/$level.eco.tcl]} {
    source flow/$level.eco.tcl
}
file delete -force $build_dir/8_eco.violations
load_stage 8_route.odb
set ::clock_tree_built 1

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

# The SDC is read on the extracted wires, as sign-off reads it: its port
# budgets count from the register nearest the mean clock arrival when it
# is read, and read before any wire it takes another register than
# sign-off's, tens of picoseconds away, so that the stage would time every
# port path against another edge. The extraction is read again after the
# SDC, whose port loads are timed from the next reading of the wires.
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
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

# Setup at SS, hold at FF, and the slew and capacitance misses
proc timing_figures {} {
    return [list \
        [sta::worst_slack_cmd max] \
        [sta::worst_slack_cmd min] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
set before_figures [timing_figures]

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
# Port registers on the extracted wires
# ------------------------------------------------------------------------------

# The port registers are balanced a last time on the routed clock nets: after
# the balance on global-route parasitics, sign-off found 81 port registers
# beyond 50 ps of the mean (run top_route_6a). A moved register's clock pin
# is routed again with every other net below. Until then, a net whose pins
# changed is estimated from its placement, and the others keep their
# extracted wires: read from the extraction as a whole, the new leaf's wire
# left out the moved pin, the timer read its clock as early as the leaf
# buffer's output, and a moved register, pkt_out_data[20], 28 um from its
# new leaf buffer, missed hold by 4.4 ps at sign-off after hold repair had
# left every path 10 ps inside the limit (release run release_1_0).
proc changed_nets {} {
    global snapshot
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $snapshot $name]} continue
        if {[dict get $snapshot $name] ne [net_snapshot $net]} {
            lappend names $name
        }
    }
    return $names
}

# A copy of an extraction without the nets named: their sections are left
# out, found through the name map. Every net named must have a section;
# the nets named as deleted are left out where they have one, since a net
# that drove nothing may have had no wire.
#
# Twins: {net {pin twin ...}}, for nets whose section is kept while a new
# input pin sits on them beside an input that the section holds. Each
# such pin joins the section through 1 mohm at its twin's node, so that it
# is timed as its twin is, not at the net's driver.
#
# Detached: {net {pin ...}}, for nets whose section is kept while an input
# pin has left them: the pin's connection goes, and its node stays as a
# node of the net's wire.
proc spef_without {source target names {deleted {}} {twins {}} {detached {}}} {
    set twin_nets [dict create]
    set twin_insts [dict create]
    dict for {net pairs} $twins {
        dict set twin_nets $net {}
        foreach {pin twin} $pairs {
            dict set twin_insts [lindex [split $twin /] 0] {}
        }
    }
    dict for {net pins} $detached {
        dict set twin_nets $net {}
        foreach pin $pins {
            dict set twin_insts [lindex [split $pin /] 0] {}
        }
    }
    set twin_net_index [dict create]
    set inst_index [dict create]
    set extra {}
    set gone {}
    set skip [dict create]
    foreach name $deleted {
        dict set skip $name 0
    }
    foreach name $names {
        dict set skip $name 1
    }
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $target.tmp w]
    set indices [dict create]
    set required 0
    set section header
    set dropping 0
    set dropped 0
    set dropped_required 0
    foreach line [split $text "\n"] {
        if {$section eq "header" && $line eq "*NAME_MAP"} {
            set section map
        } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $skip $name]} {
                dict set indices $index [dict get $skip $name]
                incr required [dict get $skip $name]
            }
            if {[dict exists $twin_nets $name]} {
                dict set twin_net_index $index $name
            }
            if {[dict exists $twin_insts $name]} {
                dict set inst_index $name $index
            }
        } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
            set section nets
            set dropping [dict exists $indices $index]
            incr dropped $dropping
            if {$dropping} {
                incr dropped_required [dict get $indices $index]
            }
            set extra {}
            set gone {}
            if {!$dropping && [dict exists $twin_net_index $index]} {
                set name [dict get $twin_net_index $index]
                if {[dict exists $twins $name]} {
                    set extra [dict get $twins $name]
                }
                if {[dict exists $detached $name]} {
                    set count 0
                    foreach pin [dict get $detached $name] {
                        lassign [split $pin /] inst term
                        if {![dict exists $inst_index $inst]} {
                            utl::error FLW 145 "eco: $inst is not in the name map of $source"
                        }
                        dict set gone "[dict get $inst_index $inst]:$term" "$index:[expr {900000 + [incr count]}]"
                    }
                }
            }
        }
        if {!$dropping && [dict size $gone]} {
            if {[regexp {^\*I (\S+) } $line -> node] && [dict exists $gone $node]} {
                continue
            }
            set line [string map $gone $line]
        }
        if {!$dropping} {
            puts $out $line
            if {[llength $extra] && $line eq "*CONN"} {
                foreach {pin twin} $extra {
                    lassign [split $pin /] inst term
                    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
                    puts $out "*I $inst:$term I *D $master"
                }
            } elseif {[llength $extra] && $line eq "*RES"} {
                set count 0
                foreach {pin twin} $extra {
                    lassign [split $pin /] inst term
                    lassign [split $twin /] twin_inst twin_term
                    if {![dict exists $inst_index $twin_inst]} {
                        utl::error FLW 143 "eco: $twin_inst is not in the name map of $source"
                    }
                    puts $out "[expr {90000 + [incr count]}] [dict get $inst_index $twin_inst]:$twin_term $inst:$term 0.001"
                }
            }
        } elseif {$line eq "*END"} {
            set dropping 0
        }
    }
    close $out
    file rename -force $target.tmp $target
    if {$dropped_required != $required} {
        utl::error FLW 88 "eco: $required nets to leave out of $source, $dropped_required sections found"
    }
    return $dropped
}

# Nets that the stage deleted (remove_idle_clock_buffers below) are left
# out of the extraction that the timer reads. Clock nets that only took a
# second leaf buffer's input beside the leaf buffer's own
# (rescue_port_registers), or only lost an idle buffer's input, keep their
# extracted wires, since the placement estimate of a long trunk net is
# early by several picoseconds at every leaf on it and moves the
# registers' mean. A kept net keeps its extraction only while its pins
# stay as they were when it was kept (kept_nets: name to snapshot), so
# that any later edit of it, such as a register moved onto it, has it
# estimated again.
set removed_nets {}
set kept_nets [dict create]
set eco_twins [dict create]
set eco_detached [dict create]

proc keep_net {net} {
    global kept_nets
    dict set kept_nets [$net getName] [net_snapshot $net]
}

proc is_kept {name} {
    global kept_nets
    if {![dict exists $kept_nets $name]} {
        return 0
    }
    set net [[ord::get_db_block] findNet $name]
    return [expr {$net ne "NULL" && [dict get $kept_nets $name] eq [net_snapshot $net]}]
}

proc eco_parasitics {} {
    global build_dir removed_nets eco_twins eco_detached
    set changed {}
    foreach name [changed_nets] {
        if {![is_kept $name]} {
            lappend changed $name
        }
    }
    set dropped [spef_without $build_dir/8_route.spef $build_dir/8_route.eco.spef $changed $removed_nets $eco_twins $eco_detached]
    utl::info FLW 89 "eco: [llength $changed] changed nets estimated from placement, $dropped of them extracted before"
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/8_route.eco.spef
    }
}
# Then a leaf whose port registers all come early is delayed by a chain of
# buffers ahead of its leaf buffer: sign-off found the DAC registers of run
# top_route_6a up to 74.8 ps ahead of the mean, on leaves with no later leaf
# within reach, and 27 of them missed output hold. The chain's length is
# set from the delay of its first buffer, from its input to the leaf
# buffer's, so that the leaf's earliest port register reaches its band and
# its latest stays inside it at the slow corner. The extracted wire of the
# leaf's parent net no longer reaches the moved pin, so the timer's
# latencies of a delayed leaf read early until the ECO's reroute, and the
# chain is not measured again.
proc leaf_port_offsets {bands latencies means} {
    set found {}
    dict for {pin band} $bands {
        if {![dict exists $latencies $pin]} continue
        set net [[dict get $::latency_iterms $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
        lassign $band centre half
        dict lappend found [$net getName] [list [expr {[dict get $latencies $pin ss] - [dict get $means ss]}] $centre $half]
    }
    return $found
}

proc leaf_mean_offset {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return [expr {$sum / [llength $entries]}]
}

proc pad_leaf {block leaf count master} {
    global pad_count
    set input [$leaf findITerm A]
    set previous [$input getNet]
    $input disconnect
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        incr pad_count
        set buffer [odb::dbInst_create $block $master clkbuf_pad_$pad_count]
        set output [odb::dbNet_create $block clknet_pad_$pad_count]
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        set previous $output
    }
    $input connect $previous
}

# A port register still beyond the limit after the balance, such as the
# last register on a late leaf whose neighbours all moved, tries the leaf
# nearest its band within a wider reach. In run top_route_9k the input
# register align stayed 52.2 ps after the mean at SS, alone on a leaf fed
# over 100 um of clock wire, with no other leaf within the balance's
# 30 um. Every move is measured, and a register that came no closer goes
# back to its leaf.
#
# A leaf takes registers up to port_register_leaf_max, counting those
# already on it, since a leaf buffer with more sinks than that breaks the
# clock-pin slew limit. The registers that would fill a leaf beyond it go
# to second buffers (eco_second_buffer, else the leaf's master) beside the
# leaf buffer, on the same input net, each driving up to
# port_register_leaf_max of them.
proc rescue_port_registers {stage remeasure limit_ps reach_um} {
    global port_register_window_ps port_input_lead_ps port_register_leaf_max eco_twins eco_second_buffer
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set bands {}
    foreach pin [port_register_pins output] {
        dict set bands $pin 0.0
    }
    foreach pin [port_register_pins input] {
        dict set bands $pin [expr {-$port_input_lead_ps / 2.0}]
    }
    set latencies [register_latencies]
    set means     [latency_means $latencies]

    # Leaf nets by their registers
    set leaves {}
    dict for {pin corners} $latencies {
        set net    [[dict get $::latency_iterms $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        dict set leaves [$net getName] $pin $corners
    }

    # Each late register to the best leaf within reach
    set moves {}
    dict for {pin centre} $bands {
        if {![dict exists $latencies $pin]} continue
        set before [latency_offset [dict get $latencies $pin] $means]
        if {$before <= $limit_ps} continue
        set iterm [dict get $::latency_iterms $pin]
        set home  [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set best {}
        dict for {name sinks} $leaves {
            if {$name eq [$home getName]} continue
            set net [$block findNet $name]
            if {[tree_source $net] ne [tree_source $home]} continue
            lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
            if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($micron) > $reach_um} continue
            set cost [latency_offset [latency_means $sinks] $means $centre]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
        if {![llength $best] || [lindex $best 0] >= $before - 5.0} {
            utl::info FLW 138 [format "%s: %s %.1f ps from the mean, no leaf within %.0f um nearer its band" $stage $pin $before $reach_um]
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        lappend moves [list $pin $iterm $home $before]
    }
    if {![llength $moves]} return

    # Leaves over their size: the moved registers go to a second buffer
    set by_leaf {}
    foreach move $moves {
        dict lappend by_leaf [[[lindex $move 1] getNet] getName] [lindex $move 1]
    }
    set seconds 0
    dict for {name iterms} $by_leaf {
        set net [$block findNet $name]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr sinks
            }
        }
        if {![info exists port_register_leaf_max] || $sinks <= $port_register_leaf_max} continue
        set leaf [[$net getFirstOutput] getInst]
        lassign [$leaf getLocation] leaf_x leaf_y
        # The moved registers by place, bottom to top, in groups of at most
        # port_register_leaf_max, one buffer for each group
        set placed {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            lappend placed [list $y $x $iterm]
        }
        set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
        set first [expr {$seconds + 1}]
        set parent [[$leaf findITerm A] getNet]
        set keep [expr {[$parent getName] ni [changed_nets] || [is_kept [$parent getName]]}]
        set second_master [$leaf getMaster]
        if {[info exists eco_second_buffer]} {
            set second_master [[ord::get_db] findMaster $eco_second_buffer]
        }
        for {set start 0} {$start < [llength $placed]} {incr start $port_register_leaf_max} {
            incr seconds
            set second [odb::dbInst_create $block $second_master clkbuf_eco_second_$seconds]
            set output [odb::dbNet_create $block clknet_eco_second_$seconds]
            $output setSigType CLOCK
            $second setLocation $leaf_x $leaf_y
            $second setPlacementStatus PLACED
            [$second findITerm A] connect [[$leaf findITerm A] getNet]
            [$second findITerm Y] connect $output
            if {$keep} {
                dict lappend eco_twins [$parent getName] clkbuf_eco_second_$seconds/A [$leaf getName]/A
                keep_net $parent
            }
            foreach entry [lrange $placed $start [expr {$start + $port_register_leaf_max - 1}]] {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $output
            }
        }
        utl::info FLW 141 [format "%s: %s would drive %d registers, %d of them moved; the moved ones go to clkbuf_eco_second_%d to %d beside its buffer" \
            $stage $name $sinks [llength $iterms] $first $seconds]
    }
    uplevel #0 $remeasure

    # Registers that came no closer go back
    set latencies [register_latencies]
    set means     [latency_means $latencies]
    set returned 0
    foreach move $moves {
        lassign $move pin iterm home before
        set after [latency_offset [dict get $latencies $pin] $means]
        utl::info FLW 139 [format "%s: %s moved to %s, %.1f ps from the mean before, %.1f after" \
            $stage $pin [[$iterm getNet] getName] $before $after]
        if {$after >= $before - 5.0} {
            $iterm disconnect
            $iterm connect $home
            incr returned
        }
    }
    # Second buffers left without a register go, and their nets are no
    # longer kept on their extraction for them
    for {set index 1} {$index <= $seconds} {incr index} {
        set second [$block findInst clkbuf_eco_second_$index]
        set output [$second findITerm Y]
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1} continue
        set parent_net [[$second findITerm A] getNet]
        set parent [$parent_net getName]
        set kept [is_kept $parent]
        odb::dbInst_destroy $second
        odb::dbNet_destroy $net
        if {[dict exists $eco_twins $parent]} {
            set pairs {}
            foreach {pin twin} [dict get $eco_twins $parent] {
                if {$pin ne "clkbuf_eco_second_$index/A"} {
                    lappend pairs $pin $twin
                }
            }
            if {[llength $pairs]} {
                dict set eco_twins $parent $pairs
            } else {
                dict unset eco_twins $parent
            }
            if {$kept} {
                keep_net $parent_net
            }
        }
    }
    if {$returned} {
        uplevel #0 $remeasure
    }
    utl::info FLW 140 [format "%s: %d port registers beyond %.0f ps moved to a leaf within %.0f um, %d of them back" \
        $stage [llength $moves] $limit_ps $reach_um $returned]
}

proc pad_early_leaves {stage remeasure} {
    global port_register_window_ps port_input_lead_ps clock_pad_buffer clock_pad_min_ps clock_pad_max pad_count
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_pad_buffer]
    set pad_count 0
    set bands {}
    foreach pin [port_register_pins output] {
        dict set bands $pin [list 0.0 $port_register_window_ps]
    }
    foreach pin [port_register_pins input] {
        dict set bands $pin [list [expr {-$port_input_lead_ps / 2.0}] [expr {$port_input_lead_ps / 2.0}]]
    }
    set latencies [register_latencies]
    set means     [latency_means $latencies]
    set offsets   [leaf_port_offsets $bands $latencies $means]

    # The shift wanted by each early leaf at the slow corner
    set wanted {}
    dict for {name entries} $offsets {
        set need -1e9
        set room 1e9
        foreach entry $entries {
            lassign $entry offset centre half
            set need [expr {max($need, $centre - $half - $offset)}]
            set room [expr {min($room, $centre + $half - $offset)}]
        }
        set shift [expr {min($need, $room)}]
        if {$shift >= $clock_pad_min_ps} {
            dict set wanted $name [list $shift [leaf_mean_offset $entries]]
        }
    }
    if {![dict size $wanted]} {
        utl::info FLW 85 "$stage: no leaf of port registers is early"
        return
    }

    # A leaf on a net kept on its extraction (rescue_port_registers) is not
    # delayed, since the buffer's new input there would be timed at the
    # net's driver
    dict for {name entry} $wanted {
        set parent [[[[[$block findNet $name] getFirstOutput] getInst] findITerm A] getNet]
        if {[is_kept [$parent getName]]} {
            utl::info FLW 144 "$stage: leaf $name on [$parent getName], whose extraction is kept, not delayed"
            dict unset wanted $name
        }
    }
    if {![dict size $wanted]} {
        return
    }

    # One buffer on each, measured, then the rest of each chain
    dict for {name entry} $wanted {
        pad_leaf $block [[[$block findNet $name] getFirstOutput] getInst] 1 $master
    }
    uplevel #0 $remeasure
    set total 0
    dict for {name entry} $wanted {
        lassign $entry shift before
        set leaf [[[$block findNet $name] getFirstOutput] getInst]
        set pad  [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        set step [expr {[get_property [get_pins [$leaf getName]/A] arrival_max_rise] - [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
        set count 1
        if {$step > 1.0} {
            set count [expr {min($clock_pad_max, max(1, int(round($shift / $step))))}]
        }
        if {$count > 1} {
            pad_leaf $block [[[$block findNet $name] getFirstOutput] getInst] [expr {$count - 1}] $master
        }
        incr total $count
        utl::info FLW 86 [format "%s: leaf %s %.1f ps early at SS, %d pad buffers of %.1f ps" $stage $name $shift $count $step]
    }
    utl::info FLW 87 [format "%s: %d early leaves delayed by %d pad buffers" $stage [dict size $wanted] $total]
}


# Clock buffers that drive nothing are deleted, with their output nets,
# until none is left. The tree's port balance moves every register off
# some leaves, and their buffers stay on the trunk nets as loads, where
# the far ones can break the slew limit at their inputs. The nets that
# lose a buffer's input keep their extracted wires, without the pin.
proc remove_idle_clock_buffers {stage} {
    global removed_nets eco_detached
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            lappend idle $inst
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set net [[$inst findITerm Y] getNet]
            set input [[$inst findITerm A] getNet]
            set name [$inst getName]
            set keep [expr {$input ne "NULL" && ([$input getName] ni [changed_nets] || [is_kept [$input getName]])}]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                lappend removed_nets [$net getName]
                odb::dbNet_destroy $net
            }
            # The input net keeps its extraction without the buffer's pin
            if {$keep} {
                dict lappend eco_detached [$input getName] $name/A
                keep_net $input
            }
            incr removed
        }
    }
    utl::info FLW 142 "$stage: $removed clock buffers that drove nothing deleted"
    return $removed
}

# Register clock pins whose slew on the extracted wires passes
# clock_slew_relay_ps at SS get a relay: on the net that reaches them, the
# sinks at least half as far from its driver as the farthest such pin move
# to a buffer at their centre. The tree built a leaf of the kernel staging
# registers' gated clock whose driver sat among six of its registers and
# reached four more 28 to 55 um away, the farthest pin 65.9 ps at SS and
# 60.8 ps at TT, against 60 allowed at TT (run top_route_7a); the tree's
# relays look at the centre of a net's sinks only, which lay 17 um from the
# driver. A relay takes register clock pins only: the tree's buffers and
# the blocks' clock pins stay on the net, since a relay ahead of a leaf
# buffer delays its whole leaf by a buffer and can carry its port
# registers past the port-skew limit.
proc relay_slow_clock_pins {stage master_name} {
    global clock_slew_relay_ps
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set worst {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_slew_relay_ps} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set name [$net getName]
        if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $distance} {
            dict set worst $name [list $distance $slew [get_full_name $pin]]
        }
    }
    set relays 0
    dict for {name entry} $worst {
        lassign $entry distance slew pin
        set net [$block findNet $name]
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink_master [[$iterm getInst] getMaster]
            if {[string match BUF* [$sink_master getName]] || [$sink_master isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) >= $distance / 2.0} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        incr relays
        set relay  [odb::dbInst_create $block $master clkbuf_eco_relay_$relays]
        set output [odb::dbNet_create $block clknet_eco_relay_$relays]
        $output setSigType CLOCK
        set relay_x [expr {int($sum_x / [llength $far])}]
        set relay_y [expr {int($sum_y / [llength $far])}]
        $relay setLocation $relay_x $relay_y
        $relay setPlacementStatus PLACED
        [$relay findITerm A] connect $net
        [$relay findITerm Y] connect $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        utl::info FLW 91 [format "%s: relay clkbuf_eco_relay_%d on %s at (%.1f, %.1f) um drives %d sinks, for %s at %.1f ps, %.1f um from the driver" \
            $stage $relays $name [expr {$relay_x / double($micron)}] [expr {$relay_y / double($micron)}] \
            [llength $far] $pin $slew [expr {$distance / double($micron)}]]
    }
    utl::info FLW 92 "$stage: [dict size $worst] clock nets with a register clock pin over $clock_slew_relay_ps ps at SS, $relays relays"
    return $relays
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The global router is started in incremental mode ahead of repair, so
# that it keeps the routed nets' guides and takes up only the changed ones.
set_global_route_layers
global_route -start_incremental

# The port-register moves and leaf delays come first, so that repair sees
# them, inside the incremental route as on the global routes
# (global_route.tcl), so that the router gives each changed net a new
# guide. Made ahead of the incremental start, each changed net then
# disconnected from one pin and connected again, nine leaf buffers' outputs
# were left off their nets' guides and detailed routing stopped (DRT-0222,
# run top_route_6d). Repair refuses the edited nets'
# parasitics (EST-0104) until they are estimated again.
set clock_edits 0
if {[remove_idle_clock_buffers eco]} {
    eco_parasitics
    set clock_edits 1
}
if {[info exists port_register_window_ps] && [info exists eco_balance_ports] && $eco_balance_ports} {
    balance_port_registers eco eco_parasitics
    set clock_edits 1
}
if {[info exists port_register_window_ps] && [info exists eco_rescue_reach_um]} {
    rescue_port_registers eco eco_parasitics $eco_rescue_limit_ps $eco_rescue_reach_um
    set clock_edits 1
}
if {[info exists port_register_window_ps] && [info exists clock_pad_buffer]} {
    pad_early_leaves eco eco_parasitics
    set clock_edits 1
}
if {[info exists clock_slew_relay_ps]} {
    if {$clock_edits} {
        eco_parasitics
    }
    if {[relay_slow_clock_pins eco $clock_root_buffer]} {
        set clock_edits 1
    }
}
if {$clock_edits} {
    eco_parasitics
}

# Registers whose clock passes a net that the clock edits changed are timed
# on that net's placement estimate until the reroute. In run top_route_7a
# the leaf of sample_raw[460], which took 12 more registers, came 11 ps
# later once routed, and the scan path into it missed hold by 1.2 ps after
# repair had left it 10 ps inside the limit. A level that names a margin for
# them repairs hold into those registers with that much more, in the same
# way as into the blocks below.
set estimated_clock_pins {}
if {$clock_edits && [info exists edited_clock_hold_margin_ps]} {
    set changed [dict create]
    foreach name [changed_nets] {
        if {![is_kept $name]} {
            dict set changed $name 1
        }
    }
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        if {[info exists block_hold_masters] && [[[$iterm getInst] getMaster] getName] in $block_hold_masters} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            if {[dict exists $changed [$net getName]]} {
                lappend estimated_clock_pins $pin
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
    }
}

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
if {[info exists block_hold_margin_ps] || [llength $estimated_clock_pins]} {
    set sdc_file [open $func_sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
        utl::error FLW 82 "eco: no hold uncertainty in $func_sdc"
    }
}
if {[llength $estimated_clock_pins]} {
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $edited_clock_hold_margin_ps}] $estimated_clock_pins
    utl::info FLW 90 [format "eco: hold into %d registers on edited clock nets repaired with %.1f ps of uncertainty" \
        [llength $estimated_clock_pins] [expr {$sdc_hold_uncertainty + $edited_clock_hold_margin_ps}]]
}
if {[info exists block_hold_margin_ps]} {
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
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
# A delay cell moved beside a block's pin drives a short wire and delays
# less than where repair put it, so hold is repaired once more after the
# move, and the cells that this adds move too.
if {[info exists hold_block_masters]} {
    foreach round {1 2} {
        lassign [hold_cells_to_block_pins $before_hold $hold_block_masters $hold_block_reach_um] chains moved
        utl::info FLW 93 "eco: round $round, $moved hold cells on $chains nets into block pins moved beside the pins"
        if {!$moved} break
        eco_parasitics
        repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
    }
}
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
if {[llength $estimated_clock_pins]} {
    unset_clock_uncertainty -hold $estimated_clock_pins
}
repair_design -slew_margin $slew_margin_pct {*}$wire_options

# The clock buffers that the edits above left driving nothing go before
# the reroute.
remove_idle_clock_buffers eco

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
# Guides of the changed nets
# ------------------------------------------------------------------------------

# The incremental route gives a changed net new guides around those that
# the other nets keep. In the release run release_1_2 a delay cell's net on
# the kernel bus went from 154.7 um to 645 um that way, and nothing timed
# it before the database was saved (1.86 ns of slew, -307 ps of setup). A
# changed net whose guides run more than eco_detour_ratio times its pins'
# half perimeter and eco_detour_um in all is routed once more on its own;
# then slew, capacitance and setup are repaired once more before detailed
# routing, in at most eco_guide_rounds rounds.
proc guide_length_um {net} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return [expr {$length / double($micron)}]
}

proc pin_span_um {net} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
}

proc detoured_nets {names} {
    global eco_detour_ratio eco_detour_um
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set length [guide_length_um $net]
        set span   [pin_span_um $net]
        if {$length > $eco_detour_um && $length > $eco_detour_ratio * $span} {
            lappend found [list $name $length $span]
        }
    }
    return $found
}

# The changed nets since the snapshot, by name
proc eco_changed_names {} {
    global snapshot
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_snapshot $net]} {
            lappend names $name
        }
    }
    return $names
}

# A net is routed again by the incremental router once one of its pins
# has been taken off and put back.
proc reroute_nets {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        set iterm [lindex [$net getITerms] end]
        if {$iterm eq "" || [$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -congestion_report_file [report_file eco.detour.rpt]
}

# Changed nets on their placement estimates, the others on their extracted
# wires. On the global routes' estimate, repair stopped on a net whose route
# reached one of its two pins once the wires had been removed (RSZ-0074, run
# top_route_9j), so a detour is caught by its guides' length above and by
# the timing of the routed result below.
proc eco_guide_parasitics {names} {
    global build_dir removed_nets eco_twins eco_detached
    set names [lmap name $names {expr {[is_kept $name] ? [continue] : $name}}]
    spef_without $build_dir/8_route.spef $build_dir/8_route.eco.spef $names $removed_nets $eco_twins $eco_detached
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/8_route.eco.spef
    }
}

if {[info exists eco_detour_ratio]} {
    set detours [detoured_nets [eco_changed_names]]
    utl::info FLW 130 "eco: [llength $detours] changed nets detour on their guides"
    if {[llength $detours]} {
        reroute_nets [lmap entry $detours {lindex $entry 0}]
        set still [detoured_nets [lmap entry $detours {lindex $entry 0}]]
        set file [open [report_file eco.detours.rpt] w]
        puts $file [format "%-48s %10s %10s %10s" net guides_um pins_um rerouted_um]
        foreach entry $detours {
            lassign $entry name length span
            puts $file [format "%-48s %10.1f %10.1f %10.1f" $name $length $span [guide_length_um [$block findNet $name]]]
        }
        close $file
        utl::info FLW 131 "eco: [llength $still] changed nets still detour after a second route"
    }
    for {set round 1} {$round <= $eco_guide_rounds} {incr round} {
        set names [eco_changed_names]
        eco_guide_parasitics $names
        set cells [dict create]
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_design -slew_margin $slew_margin_pct {*}$wire_options
        repair_timing -setup -setup_margin $route_margin_ps -repair_tns 100 -skip_buffer_removal
        set added 0
        foreach inst [$block getInsts] {
            if {![dict exists $cells [$inst getName]]} {
                incr added
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
            if {[dict get $cells $name] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental -congestion_report_file [report_file eco.guides_$round.rpt]
        utl::info FLW 132 "eco: guide round $round, [llength $names] changed nets, $added cells added"
        if {!$added} break
    }
}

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

# The database is saved before the extraction below, which drops the
# router's patches: saved after it, run top_route_9j's top read 104 M2 and
# 694 M3 corner-spacing markers at sign-off.
save_stage 8_eco.odb

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

# The routed database is extracted and timed again. A stage that ends with
# a miss it did not start with still saves its database, for sign-off and
# flat timing to measure, and lists the misses in 8_eco.violations, which
# fails the sign-off target.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_eco.spef
}
set after_figures [timing_figures]
write_report eco.after.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1
}
set misses {}
foreach name {setup hold slew capacitance} before $before_figures after $after_figures {
    if {$name in {setup hold}} {
        if {$after < 0 && $after < min($before, 0)} {
            lappend misses [format "%s %.1f ps (%.1f ps before the stage)" $name [expr {$after * 1e12}] [expr {$before * 1e12}]]
        }
    } elseif {$after > $before} {
        lappend misses "$name $after misses ($before before the stage)"
    }
}
file delete -force $build_dir/8_eco.violations
if {[llength $misses]} {
    set file [open $build_dir/8_eco.violations w]
    puts $file [join $misses "\n"]
    close $file
    utl::warn FLW 133 "eco: new misses on the extracted wires: [join $misses {, }]"
} else {
    utl::info FLW 134 [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses on the extracted wires" \
        [expr {[lindex $after_figures 0] * 1e12}] [expr {[lindex $after_figures 1] * 1e12}] \
        [lindex $after_figures 2] [lindex $after_figures 3]]
}
