# ==============================================================================
# scan.tcl    Scan flop swap and stitching by location
# ==============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "scan: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Every DFFHQNx1 becomes an SDFHx1 of its own flavour, with SE on the scan
# enable. SI takes the flop's own QN until the chains are stitched, so that
# no input floats and every endpoint stays timed.
proc swap_scan_flops {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set count 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL|R)$} $master_name -> flavour]} continue
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        set output_net [dict get $nets QN]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block "scan_link_$name"]
            [$scan_inst findITerm QN] connect $output_net
        }
        [$scan_inst findITerm SI] connect $output_net
        incr count
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr left
        }
    }
    if {$left} {
        utl::error FLW 21 "scan: $left flops have no scan twin"
    }
    utl::info FLW 22 "scan: $count flops swapped to SDFHx1"
    return $count
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Flops are ordered along columns of the placement, down one column and up
# the next, and the order is cut into chains of equal length. Chain c runs
# from scan_in[c] to scan_out[c], or, where a tail instance is named, to
# that instance's scan_in[c], whose own chain then carries on to the port.
# SDFHx1 has only QN, so each chain inverts.
proc stitch_scan_chains {chain_count column_width report {tail ""}} {
    set block [ord::get_db_block]
    set column_dbu [expr {int($column_width * [$block getDbUnitsPerMicron])}]

    set keyed {}
    foreach inst [scan_flops] {
        if {![$inst isPlaced]} {
            utl::error FLW 23 "scan: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_dbu}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $along $x [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    set total [llength $ordered]
    if {$total < $chain_count} {
        utl::error FLW 24 "scan: $total flops for $chain_count chains"
    }

    set out [open $report w]
    puts $out [format "%-6s %7s  %-40s %s" chain length first last]
    for {set c 0} {$c < $chain_count} {incr c} {
        set first [expr {($c * $total) / $chain_count}]
        set last  [expr {(($c + 1) * $total) / $chain_count - 1}]
        if {$tail ne ""} {
            set tail_pin [lift_chain_tail $tail "scan_in\[$c\]"]
        }
        set previous_net [port_net "scan_in\[$c\]"]
        for {set i $first} {$i <= $last} {incr i} {
            set inst [lindex $ordered $i 4]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous_net
            set previous_net [[$inst findITerm QN] getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_link_[$inst getName]"]
                [$inst findITerm QN] connect $previous_net
            }
        }
        if {$tail ne ""} {
            $tail_pin connect $previous_net
        } else {
            connect_scan_output "scan_out\[$c\]" $previous_net
        }
        puts $out [format "%-6d %7d  %-40s %s" $c [expr {$last - $first + 1}] \
            [lindex $ordered $first 3] [lindex $ordered $last 3]]
    }
    close $out
    utl::info FLW 25 "scan: $total flops stitched into $chain_count chains"
}

# The RTL ties each scan output low, through a tie cell and perhaps a
# buffer. These are removed and the port joins the chain's last flop output.
proc connect_scan_output {name chain_net} {
    global scan_buffer
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 26 "scan: port $name is missing"
    }
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL"} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || [llength [$net getBTerms]]} {
            utl::error FLW 28 "scan: $name is tied through [$net getName], which has other loads"
        }
        set inst   [[lindex $iterms 0] getInst]
        set master [[$inst getMaster] getName]
        set next   "NULL"
        if {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            utl::error FLW 29 "scan: $name is driven by [$inst getName] ($master), not a tie"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }

    # A last flop that already drives a port of its own reaches the scan
    # output through a buffer, because a net holds one port only.
    if {[llength [$chain_net getBTerms]]} {
        set label    [string map {[ _ ] {}} $name]
        set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] ${label}_buffer]
        set port_net [odb::dbNet_create $block ${label}_net]
        set driver   [[lindex [$chain_net getITerms] 0] getInst]
        foreach iterm [$chain_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $port_net
        set chain_net $port_net
    }
    $bterm connect $chain_net
}

# The tail instance's scan input leaves the net that joined it to the port,
# together with a buffer that synthesis may have put on that net.
proc lift_chain_tail {instance pin} {
    set block [ord::get_db_block]
    set inst  [$block findInst $instance]
    if {$inst eq "NULL"} {
        utl::error FLW 27 "scan: chain tail $instance is missing"
    }
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    return $iterm
}
