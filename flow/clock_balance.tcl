# ==============================================================================
# clock_balance.tcl    Port registers held near the registers' mean arrival
# ==============================================================================

# The net at the top of a buffer chain, through every buffer of the tree
proc tree_source {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}


# Port budgets count from the mean clock arrival of the level's own
# registers, and sign-off holds every register on a port path within 50 ps
# of that mean at each corner. The tree put some port registers 62 ps past
# it at the slow corner, and every input register past it costs hold
# buffers, since the inputs' minimum delay is zero (run top_cts_3). An input
# register is wanted between port_input_lead_ps ahead of the mean and the
# mean, and an output register within port_register_window_ps of it, at both
# corners; one outside moves to the leaf net within port_register_reach_um
# whose registers lie nearest the middle of its band. Latencies are measured
# as the SDC's port budgets measure them, midway between early and late at
# each corner.
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set ps {}
            dict for {corner seconds} $corners {
                dict set ps $corner [expr {$seconds * 1e12}]
            }
            dict set found [get_full_name $pin] $ps
            dict set ::latency_iterms [get_full_name $pin] [sta::sta_to_db_pin $pin]
        }
    }
    return $found
}

proc latency_means {latencies} {
    set sums {}
    dict for {pin corners} $latencies {
        dict for {corner ps} $corners {
            dict lappend sums $corner $ps
        }
    }
    return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The largest distance over the corners from a point shift ps after the mean
proc latency_offset {corners means {shift 0.0}} {
    set offset 0.0
    dict for {corner ps} $corners {
        set offset [expr {max($offset, abs($ps - [dict get $means $corner] - $shift))}]
    }
    return $offset
}

# Clock pins of the registers that a port reaches (direction input) or that
# reach a port (output), other than through the clock, the scan enable and
# the reset synchronizer
proc port_register_pins {direction} {
    global asynchronous_inputs
    set found {}
    if {$direction eq "input"} {
        set skipped [concat clk scan_en $asynchronous_inputs]
        set from {}
        foreach port [get_ports -filter "direction == input" *] {
            if {[get_full_name $port] ni $skipped} {
                lappend from $port
            }
        }
        foreach pin [get_fanout -from $from -endpoints_only -flat] {
            set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {[llength $clock] && [get_property $clock is_register_clock]} {
                lappend found [get_full_name $clock]
            }
        }
    } else {
        foreach pin [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                lappend found [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $found]
}

# The balance is struck on the parasitics that the remeasure script
# estimates: the placement's after the tree, and the global routes' after
# global routing, whose clock arrivals are the ones that detailed routing
# keeps.
proc balance_port_registers {stage remeasure} {
    global port_register_window_ps port_input_lead_ps port_register_reach_um port_register_leaf_extra
    global port_register_leaf_max
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set latencies [register_latencies]
    set means     [latency_means $latencies]

    # Band centre and half-width by register, inputs first
    set bands {}
    foreach pin [port_register_pins output] {
        dict set bands $pin [list 0.0 $port_register_window_ps]
    }
    foreach pin [port_register_pins input] {
        dict set bands $pin [list [expr {-$port_input_lead_ps / 2.0}] [expr {$port_input_lead_ps / 2.0}]]
    }

    # The leaf nets: tree buffers of the clock net's source whose output
    # drives registers, with those registers' mean latency at each corner
    set leaves {}
    dict for {pin corners} $latencies {
        set iterm [dict get $::latency_iterms $pin]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        dict set leaves [$net getName] $pin $corners
    }
    set leaf_latency {}
    set leaf_sinks {}
    dict for {name sinks} $leaves {
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        lassign [[$driver findITerm Y] getAvgXY] found bx by
        dict set leaf_latency $name [list [latency_means $sinks] [tree_source [[$driver findITerm A] getNet]] $bx $by]
        dict set leaf_sinks $name [dict size $sinks]
    }

    set moved 0
    set added {}
    set before {}
    dict for {pin band} $bands {
        if {![dict exists $latencies $pin]} continue
        lassign $band centre half
        set offset [latency_offset [dict get $latencies $pin] $means $centre]
        lappend before [latency_offset [dict get $latencies $pin] $means]
        if {$offset <= $half} continue
        set iterm  [dict get $::latency_iterms $pin]
        set net    [$iterm getNet]
        set source [tree_source $net]
        lassign [$iterm getAvgXY] found x y
        set best {}
        dict for {name entry} $leaf_latency {
            lassign $entry corners leaf_source bx by
            if {$leaf_source ne $source || $name eq [$net getName]} continue
            set extra [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
            if {$extra >= $port_register_leaf_extra} continue
            # A level that names a leaf size fills a leaf up to it at most
            if {[info exists port_register_leaf_max] && [dict get $leaf_sinks $name] + $extra >= $port_register_leaf_max} continue
            set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($micron)}]
            if {$distance > $port_register_reach_um} continue
            set cost [latency_offset $corners $means $centre]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost [$block findNet $name]]
            }
        }
        if {![llength $best] || [lindex $best 0] >= $offset - 5.0} continue
        $iterm disconnect
        $iterm connect [lindex $best 1]
        dict incr added [[lindex $best 1] getName]
        incr moved
    }
    uplevel #0 $remeasure
    set latencies [register_latencies]
    set means     [latency_means $latencies]
    set after   {}
    set outside 0
    set beyond  0
    set beyond_pins {}
    dict for {pin band} $bands {
        if {![dict exists $latencies $pin]} continue
        lassign $band centre half
        lappend after [latency_offset [dict get $latencies $pin] $means]
        if {[lindex $after end] > 50.0} {
            incr beyond
            lappend beyond_pins [format "%s %.1f" $pin [lindex $after end]]
        }
        if {[latency_offset [dict get $latencies $pin] $means $centre] > $half} {
            incr outside
        }
    }
    if {[llength $after]} {
        utl::info FLW 66 [format "%s: %d port registers, %d moved to another leaf; largest offset from the mean %.1f ps before, %.1f ps after; %d still outside their band, %d more than 50 ps from the mean (means %s)" \
            $stage [dict size $bands] $moved [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after] $outside $beyond $means]
        foreach entry [lrange $beyond_pins 0 9] {
            utl::info FLW 69 "$stage: beyond 50 ps of the mean: $entry ps"
        }
    }
}

# Worst excess over the band of a leaf's port registers, signed by the
# direction of its mean miss at the slow corner, and the count of port
# registers beyond 50 ps of the mean
proc leaf_state {net bands latencies means names} {
    set worst 0.0
    set sign  0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {![dict exists $names $iterm]} continue
        set pin [dict get $names $iterm]
        if {![dict exists $bands $pin] || ![dict exists $latencies $pin]} continue
        lassign [dict get $bands $pin] centre half
        set corners [dict get $latencies $pin]
        set excess [expr {[latency_offset $corners $means $centre] - $half}]
        if {$excess > $worst} {
            set worst $excess
            set sign [expr {[dict get $corners ss] - [dict get $means ss] - $centre}]
        }
    }
    return [list $worst $sign]
}
proc beyond_count {bands latencies means} {
    set count 0
    dict for {pin band} $bands {
        if {[dict exists $latencies $pin] && [latency_offset [dict get $latencies $pin] $means] > 50.0} {
            incr count
        }
    }
    return $count
}


# Leaves whose port registers all lie outside their band cannot be mended
# by moving registers, since every leaf near them is as late: the tree
# drove the leaves in the south-east corner of the east strip from a
# buffer 130 um away in a channel, and their registers stood 60 to 68 ps
# past the mean on global-route parasitics (run top_route_5c). Such a leaf
# is tried on the nets of other tree buffers within port_leaf_reach_um, up
# to port_leaf_trials of them with the earliest arrival at their driver for
# a late leaf (the latest for an early one), and keeps the one that brings
# its registers furthest into their band, if that gains more than 5 ps and
# puts no more registers beyond 50 ps of the mean.
proc balance_port_leaves {stage remeasure} {
    global port_register_window_ps port_input_lead_ps port_leaf_reach_um port_leaf_trials
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    set bands {}
    foreach pin [port_register_pins output] {
        dict set bands $pin [list 0.0 $port_register_window_ps]
    }
    foreach pin [port_register_pins input] {
        dict set bands $pin [list [expr {-$port_input_lead_ps / 2.0}] [expr {$port_input_lead_ps / 2.0}]]
    }

    set latencies [register_latencies]
    set means     [latency_means $latencies]
    set beyond    [beyond_count $bands $latencies $means]
    set names {}
    dict for {pin iterm} $::latency_iterms {
        dict set names $iterm $pin
    }

    # Tree buffers and the nets they drive, other than the SRAMs' own chains
    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        dict set drivers [[$out getNet] getName] $inst
    }

    set outside 0
    set tried 0
    set moved 0
    dict for {name leaf} $drivers {
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set net [$block findNet $name]
        lassign [leaf_state $net $bands $latencies $means $names] worst sign
        if {$worst <= 0.0} continue
        incr outside
        set input  [$leaf findITerm A]
        set parent [$input getNet]
        set source [tree_source $parent]
        lassign [$input getAvgXY] found x y
        set parent_arrival [get_property [get_pins [[[$parent getFirstOutput] getInst] getName]/Y] arrival_max_rise]

        # Candidate nets by their driver's arrival, earliest first for a late leaf
        set candidates {}
        dict for {other driver} $drivers {
            if {$other eq $name || $other eq [$parent getName] || $driver eq $leaf} continue
            if {[tree_source [$block findNet $other]] ne $source} continue
            lassign [[$driver findITerm Y] getAvgXY] found bx by
            if {(abs($bx - $x) + abs($by - $y)) / double($micron) > $port_leaf_reach_um} continue
            set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
            if {$sign > 0 ? $arrival >= $parent_arrival : $arrival <= $parent_arrival} continue
            lappend candidates [list $arrival $other]
        }
        set candidates [lsort -real -index 0 -[expr {$sign > 0 ? "increasing" : "decreasing"}] $candidates]
        set best [list $worst [$parent getName] $latencies $means $beyond]
        foreach candidate [lrange $candidates 0 [expr {$port_leaf_trials - 1}]] {
            incr tried
            $input disconnect
            $input connect [$block findNet [lindex $candidate 1]]
            uplevel #0 $remeasure
            set trial_latencies [register_latencies]
            set trial_means     [latency_means $trial_latencies]
            set trial_beyond    [beyond_count $bands $trial_latencies $trial_means]
            set trial_worst     [lindex [leaf_state $net $bands $trial_latencies $trial_means $names] 0]
            if {$trial_worst < [lindex $best 0] - 5.0 && $trial_beyond <= $beyond} {
                set best [list $trial_worst [lindex $candidate 1] $trial_latencies $trial_means $trial_beyond]
            }
        }
        if {[$input getNet] ne "NULL" && [[$input getNet] getName] ne [lindex $best 1]} {
            $input disconnect
            $input connect [$block findNet [lindex $best 1]]
            uplevel #0 $remeasure
        }
        if {[lindex $best 1] ne [$parent getName]} {
            incr moved
            utl::info FLW 68 [format "%s: leaf %s moved from %s to %s, its worst register %.1f ps outside its band before, %.1f after" \
                $stage [$leaf getName] [$parent getName] [lindex $best 1] $worst [lindex $best 0]]
        }
        lassign [lrange $best 2 4] latencies means beyond
    }
    utl::info FLW 67 [format "%s: %d leaves with port registers outside their band tried on %d other nets, %d moved; %d port registers beyond 50 ps of the mean" \
        $stage $outside $tried $moved $beyond]
}


# ------------------------------------------------------------------------------
# Hardened blocks' clock pins
# ------------------------------------------------------------------------------

proc block_clock_arrivals {masters} {
    global macro_clock_pin
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set iterm [$inst findITerm $macro_clock_pin]
        lappend found [list $iterm [get_property [get_pins [$inst getName]/$macro_clock_pin] arrival_max_rise]]
    }
    return $found
}

proc report_block_clock_pins {stage masters} {
    set arrivals [lmap entry [block_clock_arrivals $masters] {lindex $entry 1}]
    utl::info FLW 124 [format "%s: %d block clock pins from %.1f to %.1f ps at SS" \
        $stage [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Count clock buffers of MASTER between a block's clock pin and its net,
# beside the pin
proc extend_block_clock_chain {iterm master count} {
    global block_trim_count
    set block [ord::get_db_block]
    lassign [beside_block_pin $iterm $master] x y
    set previous [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name clkbuf_trim_[incr block_trim_count]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        set previous $output
    }
    $iterm connect $previous
}

# Every block clock pin more than TOLERANCE before the latest gets clock
# buffers beside it, at most MAX_BUFFERS, in three passes: the first guesses
# 10 ps a buffer, the others use what each pin's buffers gave.
proc balance_block_clock_pins {stage masters master_name tolerance max_buffers remeasure} {
    global block_trim_count
    if {![info exists block_trim_count]} {
        set block_trim_count 0
    }
    set master [[ord::get_db] findMaster $master_name]
    set first [block_clock_arrivals $masters]
    set target [tcl::mathfunc::max {*}[lmap entry $first {lindex $entry 1}]]
    set added [dict create]
    set start [dict create]
    foreach entry $first {
        lassign $entry iterm arrival
        dict set start [$iterm getId] $arrival
        dict set added [$iterm getId] 0
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set changed 0
        foreach entry [block_clock_arrivals $masters] {
            lassign $entry iterm arrival
            set id [$iterm getId]
            set short [expr {$target - $arrival}]
            if {$short <= $tolerance} continue
            set have [dict get $added $id]
            set step 10.0
            if {$have > 0} {
                set step [expr {max(2.0, ($arrival - [dict get $start $id]) / $have)}]
            }
            set count [expr {min($max_buffers - $have, int(round($short / $step)))}]
            if {$count < 1} continue
            extend_block_clock_chain $iterm $master $count
            dict set added $id [expr {$have + $count}]
            incr changed $count
        }
        if {!$changed} break
        uplevel #0 $remeasure
        utl::info FLW 128 [format "%s: pass %d, %d clock buffers beside block clock pins, target %.1f ps" $stage $pass $changed $target]
    }
}
