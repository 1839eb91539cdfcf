# ==============================================================================
# check_floorplan.tcl    Floorplan and scan targets on a placed or final database
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl
read_db $::env(DATABASE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
    global failed
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        set failed 1
    }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Instances of one master, in the order of the first number in their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            set index 0
        }
        lappend found [list $index [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Side of each port by name, first match wins
set sides(edc_tile) {
    {in_*        west}
    {out_*       east}
    {prev_*      north}
    {krn_*       north}
    {clk         north}
    {rst         north}
    {scan_en     north}
    {scan_in*    north}
    {next_*      south}
    {scan_out*   south}
}
set sides(vandalia_edc) {
    {smp_*       west}
    {dac_*       east}
    {pkt_*       north}
    {clk         north}
    {rst_n       north}
    {scan_en     north}
    {scan_in*    north}
    {scan_out*   south}
}
set top_layer(edc_tile)     M6
set top_layer(vandalia_edc) M7

set utilization_range   {0.56 0.61}
set chain_spread        0.10
set channel_limit       10.0
set slvt_limit          0.32

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# A cell carries logic when its master has a signal pin. Fill, decap, end
# caps and taps have supply pins only, and the final database holds tens of
# thousands of them.
set classes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set class physical
        if {[$master isBlock]} {
            set class macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set class tap
        } else {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set class logic
                    break
                }
            }
        }
        dict set classes [$master getName] $class
    }
}

foreach class {logic tap physical macro} {
    set count($class) 0
    set area($class)  0.0
}
foreach flavour {L SL R other} {
    set flavour_count($flavour) 0
    set flavour_area($flavour)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set class  [dict get $classes $name]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count($class)
    set area($class) [expr {$area($class) + $size}]
    if {$class ne "logic"} continue
    if {![regexp {_(L|SL|R)$} $name -> flavour]} {
        set flavour other
    }
    incr flavour_count($flavour)
    set flavour_area($flavour) [expr {$flavour_area($flavour) + $size}]
}

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

set slvt_share      [expr {double($flavour_count(SL)) / max($count(logic), 1)}]
set slvt_area_share [expr {$flavour_area(SL) / max($area(logic), 1e-9)}]
verdict slvt_share [expr {$count(logic) > 0 && $slvt_share <= $slvt_limit}] \
    [format "%d of %d cells, %.1f%% against %.0f%%, %.1f%% of cell area" $flavour_count(SL) $count(logic) \
        [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}] [expr {100 * $slvt_area_share}]]

# The report rule asks for the mix alone and leaves the other items to the
# check rule.
if {[info exists ::env(SLVT_REPORT)]} {
    set out [open $::env(SLVT_REPORT) w]
    puts $out "Threshold mix of $level, $::env(DATABASE)"
    puts $out "Cells with a signal pin are counted, so fill, decap, taps and macros are not."
    puts $out "Sign-off measures no threshold mix, so this report judges the SLVT limit.\n"
    puts $out [format "%-8s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
    foreach flavour {L SL R other} {
        puts $out [format "%-8s %8d %7.1f%% %12.2f %7.1f%%" $flavour $flavour_count($flavour) \
            [expr {100.0 * $flavour_count($flavour) / max($count(logic), 1)}] $flavour_area($flavour) \
            [expr {100 * $flavour_area($flavour) / max($area(logic), 1e-9)}]]
    }
    puts $out [format "%-8s %8d %8s %12.2f\n" total $count(logic) "" $area(logic)]
    puts $out [format "%s slvt_share %.1f%% of cells against %.0f%%" [expr {$failed ? "FAIL" : "PASS"}] \
        [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    close $out
    exit $failed
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Logic cells and taps over the core, as the tile's area estimate counts them
if {$level eq "edc_tile"} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set utilization [expr {($area(logic) + $area(tap)) / $core_area}]
    lassign $utilization_range low high
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% against %.0f%% to %.0f%%, %d physical-only cells left out" [expr {100 * $utilization}] \
            [expr {100 * $low}] [expr {100 * $high}] $count(physical)]
}

# ------------------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set wrong {}
set high_pins {}
set layer_order [[[ord::get_db] getTech] findLayer $top_layer($level)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach rule $sides($level) {
        if {[string match [lindex $rule 0] $name]} {
            set want [lindex $rule 1]
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side ""
            if {[$box xMin] <= [$die xMin]} { set side west }
            if {[$box xMax] >= [$die xMax]} { set side east }
            if {[$box yMax] >= [$die yMax]} { set side north }
            if {[$box yMin] <= [$die yMin]} { set side south }
            if {$side ne $want} {
                lappend wrong "$name on $side"
            }
            if {[[$box getTechLayer] getRoutingLevel] > [$layer_order getRoutingLevel]} {
                lappend high_pins $name
            }
        }
    }
}
verdict pin_sides  [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] pins off their side, first: [lindex $wrong 0]" : "every port on its side"}]
verdict pin_layers [expr {![llength $high_pins]}] [expr {[llength $high_pins] ? "[llength $high_pins] pins above $top_layer($level)" : "no pin above $top_layer($level)"}]
verdict routing_layer [expr {$max_routing_layer eq $top_layer($level)}] "flow routes up to $max_routing_layer, target $top_layer($level)"

# ------------------------------------------------------------------------------
# Macros and channels
# ------------------------------------------------------------------------------

set macro_faults {}
set tile_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set allowed [expr {[$master getName] eq "edc_tile" ? {R0} : {R0 MY}}]
    if {[$inst getOrient] ni $allowed} {
        lappend macro_faults "[$inst getName] [$inst getOrient]"
    }
    if {[$master getName] eq "edc_tile"} {
        lappend tile_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
if {$level eq "vandalia_edc"} {
    verdict macro_orientation [expr {![llength $macro_faults]}] \
        [expr {[llength $macro_faults] ? "[llength $macro_faults] turned, first: [lindex $macro_faults 0]" : "tiles R0, SRAMs R0 or MY"}]
    set widest 0.0
    set tile_rows [lsort -integer -index 0 $tile_rows]
    for {set i 1} {$i < [llength $tile_rows]} {incr i} {
        set gap [expr {double([lindex $tile_rows $i 0] - [lindex $tile_rows [expr {$i - 1}] 1]) / $dbu}]
        set widest [expr {max($widest, $gap)}]
    }
    verdict channels [expr {$widest <= $channel_limit && [llength $tile_rows] == $tile_count}] \
        [format "%d tiles, widest channel %.2f um against %.1f um" [llength $tile_rows] $widest $channel_limit]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Chain stops reached from a net through every buffer and inverter on it:
# the scan input of a flop, the data input of a lockup latch, the scan input
# of a tile and the scan output port. Loads on other pins are the flop's
# functional fanout and are passed over. Each stop carries the number of
# buffers and inverters on the way to it.
proc chain_stops {net chain} {
    set stops {}
    set seen [dict create]
    set frontier [list $net]
    for {set hops 0} {[llength $frontier]} {incr hops} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    lappend stops [list port $bterm $hops]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    if {$pin eq "scan_in\[$chain\]"} {
                        lappend stops [list tile $inst $hops]
                    }
                } elseif {[string match SDFH* [$master getName]]} {
                    if {$pin eq "SI"} {
                        lappend stops [list flop $inst $hops]
                    }
                } elseif {[regexp {^(DLL|DHL)} [$master getName]]} {
                    if {$pin eq "D"} {
                        lappend stops [list latch $inst $hops]
                    }
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                    lappend next [output_net $inst]
                }
            }
        }
        set frontier $next
    }
    return $stops
}

# Each chain is followed from scan_in through every flop's SI to scan_out,
# counting the flops of this level. At the top a tile is passed from its
# scan input to its scan output of the same number.
set lengths {}
set faults  {}
set latches 0
set repeaters 0
set on_chain [dict create]
set flop_count [llength [scan_flops]]
set tile_order [lmap tile [instances_of edc_tile] {$tile getName}]
for {set c 0} {$c < $scan_chains} {incr c} {
    set bterm  [$block findBTerm "scan_in\[$c\]"]
    set net    [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set passed {}
    set seen   [dict create]
    set fault  ""
    while {1} {
        set stops [chain_stops $net $c]
        if {[llength $stops] != 1} {
            set end [expr {$net eq "NULL" ? "an unconnected pin" : [$net getName]}]
            set fault [format "chain %d %s after %d flops at %s" $c \
                [expr {[llength $stops] ? "forks to [llength $stops]" : "ends"}] $length $end]
            break
        }
        lassign [lindex $stops 0] kind item hops
        incr repeaters $hops
        if {$kind eq "port"} break
        if {[dict exists $seen $item]} {
            set fault "chain $c loops at [$item getName]"
            break
        }
        dict set seen $item 1
        switch $kind {
            tile {
                lappend passed [$item getName]
                set net [[$item findITerm "scan_out\[$c\]"] getNet]
            }
            latch {
                incr latches
                set net [output_net $item]
            }
            flop {
                if {[dict exists $on_chain $item]} {
                    set fault "chain $c joins another chain at [$item getName]"
                    break
                }
                dict set on_chain $item $c
                incr length
                set net [output_net $item]
            }
        }
    }
    if {$fault eq "" && $passed ne $tile_order} {
        set fault "chain $c passes [llength $passed] tiles out of order"
    }
    if {$fault ne ""} {
        lappend faults $fault
    }
    lappend lengths $length
}
# A flop that is not a scan flop escapes every chain, so a register added
# after scan insertion must be swapped like the rest.
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master]} {
        lappend plain_flops [$inst getName]
    }
}
verdict scan_flops [expr {![llength $plain_flops]}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, first: [lindex $plain_flops 0]" : "every flop is a scan flop"}]

set total  [tcl::mathop::+ {*}$lengths]
set mean   [expr {double($total) / [llength $lengths]}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0}]
verdict scan_chains [expr {![llength $faults] && $spread <= $chain_spread && $total == $flop_count}] \
    [format "own lengths %s, %d of %d flops, %d lockup latches, %d buffers and inverters, spread %.1f%%%s" \
        $lengths $total $flop_count $latches $repeaters [expr {100 * $spread}] [expr {[llength $faults] ? ", [llength $faults] broken, first: [lindex $faults 0]" : ""}]]

exit $failed
