# ==============================================================================
# edc_tile.floorplan.tcl    Tile outline and pins by data flow
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * $expected_growth / $target_utilization}]

# The top is twice as tall as wide, with the tiles in one column between the
# west and east strips. That gives the tile width as a + b * height.
set a [expr {($north_band + $south_margin + ($tile_count - 1) * $channel_height - 4 * $strip_width) / 2.0}]
set b [expr {$tile_count / 2.0}]

# Core height from b * h^2 + (a + 2 b my - 2 mx) * h = core area, rounded up
# to whole rows, then the width that keeps the top at 2:1.
set linear [expr {$a + 2 * $b * $core_margin_y - 2 * $core_margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $b * $core_area)) / (2 * $b)}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set die_width   [expr {$a + $b * $die_height}]
set core_width  [expr {$die_width - 2 * $core_margin_x}]

utl::info FLW 30 [format "tile: cells %.1f um2, core %.2f x %.2f um (%.1f um2), die %.3f x %.3f um" \
    $cell_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
utl::info FLW 31 [format "tile: synthesized utilization %.1f%%" [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The pipeline runs west to east. Stage s of the tile (2 to 12) sits at
# about (s - 1.5) / 11 of the width, and a north or south pin is put over the
# stages that drive and take it. The pins of a neighbour link share their x
# on both edges, so the hop from one tile to the next is straight.
proc stage_x {stage} {
    return [expr {($stage - 1.5) / 11.0}]
}

# Bits of one bus port, lowest first
proc bus_pins {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
            lappend names [list $index [$bterm getName]]
        }
    }
    if {![llength $names]} {
        utl::error FLW 35 "pins: no port $bus"
    }
    set bits {}
    foreach pair [lsort -integer -index 0 $names] {
        lappend bits [lindex $pair 1]
    }
    return $bits
}

# The kernel bus holds the taps in its low bits and the six Volterra
# coefficients, 48 bits, above them.
set tap_bits   [expr {[llength [bus_pins krn_data]] - 48}]
set kernel_top [expr {$tap_bits + 47}]

proc pin_range {bus low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$bus\[$i\]"
    }
    return $names
}

# Groups of pins that stay together, with the fraction of the edge at their
# centre. Groups are placed first, in this order, then the single pins.
set north_groups [list \
    [list prev_field_early  [stage_x 3]                          [bus_pins prev_field_early]] \
    [list prev_field        [expr {[stage_x 4.5] - 0.03}]        [bus_pins prev_field]] \
    [list prev_field_in     [expr {[stage_x 4.5] + 0.03}]        [bus_pins prev_field_in]] \
    [list kernel_taps       [stage_x 6]                          [concat krn_load krn_swap [pin_range krn_data 0 [expr {$tap_bits - 1}]]]] \
    [list prev_x_in         [stage_x 8.5]                        [bus_pins prev_x_in]] \
    [list kernel_volterra   [stage_x 11]                         [pin_range krn_data $tap_bits $kernel_top]]]
set south_groups [list \
    [list next_field_in     [expr {[stage_x 4.5] - 0.03}]        [bus_pins next_field_in]] \
    [list next_field        [expr {[stage_x 4.5] + 0.03}]        [bus_pins next_field]] \
    [list next_x            [stage_x 8.5]                        [bus_pins next_x]]]

# The clock enters at the centre, under the top's trunk. Chains are stitched
# along x, so chain c enters at the west end of its eighth of the tile and
# leaves at the east end.
set north_singles [list [list clk 0.5] [list rst 0.52] [list scan_en 0.48]]
set south_singles {}
for {set c 0} {$c < $scan_chains} {incr c} {
    lappend north_singles [list "scan_in\[$c\]"  [expr {($c + 0.1) / $scan_chains}]]
    lappend south_singles [list "scan_out\[$c\]" [expr {($c + 0.9) / $scan_chains}]]
}

# Slots along an edge at the pin pitch; a group takes the first free run of
# slots at or after its centre, a single pin the nearest free slot.
proc assign_slots {length groups singles} {
    global pin_pitch
    set slot_count [expr {int(floor($length / $pin_pitch)) - 1}]
    set taken [lrepeat $slot_count 0]
    set placed {}
    foreach group $groups {
        lassign $group label centre names
        set size  [llength $names]
        set start [expr {max(0, int(round($centre * $slot_count - $size / 2.0)))}]
        while {[lsearch -exact [lrange $taken $start [expr {$start + $size - 1}]] 1] >= 0} {
            incr start
        }
        if {$start + $size > $slot_count} {
            utl::error FLW 32 "pins: group $label does not fit on its edge"
        }
        foreach name $names {
            lset taken $start 1
            lappend placed $name [expr {($start + 1) * $pin_pitch}]
            incr start
        }
    }
    foreach single $singles {
        lassign $single name centre
        set want [expr {int(round($centre * $slot_count))}]
        for {set offset 0} {$offset < $slot_count} {incr offset} {
            foreach slot [list [expr {$want + $offset}] [expr {$want - $offset}]] {
                if {$slot >= 0 && $slot < $slot_count && ![lindex $taken $slot]} break
                set slot -1
            }
            if {$slot >= 0} break
        }
        if {$slot < 0} {
            utl::error FLW 33 "pins: no slot left for $name"
        }
        lset taken $slot 1
        lappend placed $name [expr {($slot + 1) * $pin_pitch}]
    }
    return $placed
}

set vertical_size   [list 0.024 0.24]
set horizontal_size [list 0.24 0.024]

set north_x [assign_slots $die_width $north_groups $north_singles]
set south_x [assign_slots $die_width $south_groups $south_singles]

# Each link must meet its partner on the other edge
foreach {north south} {prev_field next_field_in prev_field_in next_field prev_x_in next_x} {
    foreach north_pin [bus_pins $north] south_pin [bus_pins $south] {
        if {[dict get $north_x $north_pin] != [dict get $south_x $south_pin]} {
            utl::error FLW 36 "pins: $north_pin and $south_pin do not line up"
        }
    }
}

dict for {name x} $north_x {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] \
        -pin_size $vertical_size -force_to_die_boundary
}
dict for {name x} $south_x {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] \
        -pin_size $vertical_size -force_to_die_boundary
}

# West and east carry the four phases from north to south, phase 0 first,
# with the valid bit above them.
set west_pins [concat in_valid [bus_pins in_data]]
set east_pins [concat out_valid [bus_pins out_data]]
set side_pitch [expr {$die_height / ([llength $west_pins] + 1)}]
set index 1
foreach west $west_pins east $east_pins {
    set y [expr {$die_height - $index * $side_pitch}]
    place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $y] \
        -pin_size $horizontal_size -force_to_die_boundary
    place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $die_width $y] \
        -pin_size $horizontal_size -force_to_die_boundary
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 34 "pins: [llength $unplaced] ports have no place, first: [lrange $unplaced 0 4]"
}
