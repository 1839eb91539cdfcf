# ==============================================================================
# check_floorplan.tcl    Floorplan and scan targets on a placed database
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

# Side of each port by name, first match wins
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
# Utilization
# ------------------------------------------------------------------------------

if {$level eq "edc_tile"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
    lassign $utilization_range low high
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% against %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
verdict slvt_share [expr {$slvt <= $slvt_limit * $cells}] \
    [format "%d of %d cells, %.1f%% against %.0f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_limit}]]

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

# Each chain is traced from its scan input through SI and QN to its scan
# output, counting flops. Buffers that repair put on a link are passed, and
# at the top a tile is passed from its scan input to its scan output.
proc chain_loads {net pin} {
    set found [dict create ports {} flops {} tiles {}]
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                dict lappend found ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    dict lappend found flops $inst
                } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq $pin} {
                    dict lappend found tiles $inst
                } elseif {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

set lengths {}
set broken  {}
set flop_count [llength [scan_flops]]
for {set c 0} {$c < $scan_chains} {incr c} {
    set net    [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    set passed {}
    set ended  0
    while {$length <= $flop_count} {
        set loads [chain_loads $net "scan_in\[$c\]"]
        set flops [dict get $loads flops]
        set tiles [dict get $loads tiles]
        if {"scan_out\[$c\]" in [dict get $loads ports]} {
            set ended 1
            break
        }
        if {[llength $flops] + [llength $tiles] != 1} break
        if {[llength $tiles]} {
            set tile [lindex $tiles 0]
            lappend passed [$tile getName]
            set net [[$tile findITerm "scan_out\[$c\]"] getNet]
        } else {
            incr length
            set net [[[lindex $flops 0] findITerm QN] getNet]
        }
    }
    set tiles_in_order [expr {$passed eq [lmap tile [instances_of edc_tile] {$tile getName}]}]
    if {!$ended || !$tiles_in_order} {
        lappend broken $c
    }
    lappend lengths $length
}
set total  [tcl::mathop::+ {*}$lengths]
set mean   [expr {double($total) / [llength $lengths]}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0}]
verdict scan_chains [expr {![llength $broken] && $spread <= $chain_spread && $total == $flop_count}] \
    [format "own lengths %s, %d of %d flops, spread %.1f%%%s" $lengths $total $flop_count [expr {100 * $spread}] \
        [expr {[llength $broken] ? ", chains $broken do not reach their scan output" : ""}]]

exit $failed
