# ==============================================================================
# global_place.tcl    Global placement, scan stitching and port buffers
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl

# The placer's threads change its result: four runs of the top's stage at 8
# threads on one grid database gave four wire lengths, and two runs of the
# stage at one thread gave byte-identical databases (the record of release
# run release_1_2, section 3). A level that sets place_threads runs the whole
# stage at that count.
if {[info exists place_threads]} {
    set_thread_count $place_threads
}
load_stage 3_pdn.odb
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The flops that a port reaches through at most one gate, such as the D-side
# inverter of the flop mapping or a synchronous reset: the first one found,
# or with every_copy all those of the nearest hop, for a port that feeds
# several copies of one register.
proc port_registers {bterm every_copy} {
    set found {}
    set frontier [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set hop 0} {$hop < 2} {incr hop} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set flop   [string match SDFH* $master]
                set gate   [expr {!$flop && ![regexp {^(ICG|TAP|TIE)} $master]}]
                if {$input && [$iterm isInputSignal]} {
                    if {$flop && [[$iterm getMTerm] getName] eq "D"} {
                        if {!$every_copy} {
                            return [list $inst]
                        }
                        lappend found $inst
                    }
                    if {$gate} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                } elseif {!$input && [$iterm isOutputSignal]} {
                    if {$flop} {
                        if {!$every_copy} {
                            return [list $inst]
                        }
                        lappend found $inst
                    }
                    if {$gate} {
                        foreach driven [$inst getITerms] {
                            if {[$driven isInputSignal]} {
                                lappend next [$driven getNet]
                            }
                        }
                    }
                }
            }
        }
        if {[llength $found]} {
            return [lsort -unique $found]
        }
        set frontier $next
    }
    return {}
}

# A port path has only what its budget leaves of the cycle, an internal path
# the whole cycle, so each port register is put beside its pin and held
# there while the rest is placed. A port that a level names in
# port_copy_ports feeds several copies of a register, and gets them all
# beside its pin, so that the copies' own wide fanout is timed over a whole
# cycle instead of the port's budget.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set margin [expr {int($port_register_margin * [$block getDbUnitsPerMicron])}]
if {![info exists port_copy_ports]} {
    set port_copy_ports {}
}
set held   {}
set input_held {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set copy 0
    set every_copy [expr {[$bterm getName] in $port_copy_ports}]
    foreach flop [port_registers $bterm $every_copy] {
        if {$flop in $held} continue
        # Copies go one row apart, alternately above and below the first
        set master [$flop getMaster]
        set rows   [expr {($copy + 1) / 2 * ($copy % 2 ? 1 : -1)}]
        incr copy
        set x [expr {min(max([$pin xCenter], [$core xMin] + $margin), [$core xMax] - $margin - [$master getWidth])}]
        set y [expr {min(max([$pin yCenter] + $rows * [$master getHeight], [$core yMin] + $margin), [$core yMax] - $margin - [$master getHeight])}]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend held $flop
        if {[$bterm getIoType] eq "INPUT"} {
            lappend input_held $flop
        }
    }
}
utl::info FLW 40 "[llength $held] port registers held beside their pins"

# ------------------------------------------------------------------------------
# Gates between an input register and a block pin
# ------------------------------------------------------------------------------

# A level that sets hold_port_gates holds the gates that lie between an input
# register and a hardened block's pin, at most two deep, beside the register
# in the register's row. Placed freely, the sample gates of the west strip
# were pulled toward their far capture registers, landed over the tiles and
# were legalized into the west ends of two channels, where 700 of the 2,352
# overflow lay (run top_route_3r).
proc reaches_block {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return 1
        }
        if {$depth > 0 && ![string match SDFH* [$master getName]] && ![$master isBlock]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_block [$output getNet] [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

if {[info exists hold_port_gates] && $hold_port_gates} {
    set gates_held 0
    foreach flop $input_held {
        lassign [$flop getLocation] x y
        set x [expr {$x + [[$flop getMaster] getWidth]}]
        set frontier {}
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
        for {set depth 0} {$depth < 2} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set gate [$iterm getInst]
                    set master [$gate getMaster]
                    if {![$iterm isInputSignal] || [$master isBlock] || [string match SDFH* [$master getName]]} continue
                    if {$gate in $held || [$gate getPlacementStatus] eq "FIRM"} continue
                    foreach output [$gate getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {![reaches_block [$output getNet] [expr {1 - $depth}]]} continue
                        $gate setLocation $x $y
                        $gate setPlacementStatus FIRM
                        lappend held $gate
                        set x [expr {$x + [$master getWidth]}]
                        incr gates_held
                        lappend next [$output getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    utl::info FLW 42 "$gates_held gates held beside their input registers"
}

# ------------------------------------------------------------------------------
# SRAM registers
# ------------------------------------------------------------------------------

# The flop that drives an SRAM input or takes an SRAM output, through at
# most one buffer or inverter, or NULL
proc sram_register {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
        set next "NULL"
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set inst   [$other getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
            if {[string match SDFH* $master] && [[$other getMTerm] getName] in {QN D}} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} $master] && [llength [$net getITerms]] == 2} {
                foreach pin [$inst getITerms] {
                    if {[$pin getSigType] eq "SIGNAL" && $pin ne $other} {
                        set next [$pin getNet]
                    }
                }
            }
        }
        set net $next
    }
    return "NULL"
}

# A level that sets sram_register_columns puts each SRAM's data registers in
# columns beside its pin edge, past the escape zone, in the order of their
# pins, so that each pin's wire runs straight along its M4 track. They are
# held there while the rest is placed.
if {[info exists sram_register_columns]} {
    set dbu        [$block getDbUnitsPerMicron]
    set site_y     [[lindex [$block getRows] 0] getOrigin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set pitch      [expr {int($sram_register_pitch * $dbu)}]
    set zone       [expr {int($sram_escape_width * $dbu)}]
    set sram_held  0
    set escape_zones {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $register_tree_macros} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $macro_clock_pin} continue
            set flop [sram_register $iterm]
            if {$flop eq "NULL" || $flop in $held} continue
            lappend pins [list [lindex [$iterm getAvgXY] 2] $flop]
            lappend held $flop
        }
        if {![llength $pins]} continue
        set pins [lsort -integer -index 0 $pins]
        set box  [$inst getBBox]
        set west [expr {[$inst getOrient] eq "R0"}]

        # No other cell is placed globally in the escape zone, where every
        # M4 track carries a pin's wire and a cell's pins could not reach
        # upwards. The zone starts past the end caps of the rows that meet
        # the edge, and is removed before legalization, because the rows'
        # taps stand in it.
        set cap  [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
        set near [expr {$west ? -1 << 30 : 1 << 30}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
            if {$west && [$row_box xMax] <= [$box xMin]} {
                set near [expr {max($near, [$row_box xMax] - $cap)}]
            } elseif {!$west && [$row_box xMin] >= [$box xMax]} {
                set near [expr {min($near, [$row_box xMin] + $cap)}]
            }
        }
        if {$west} {
            lappend escape_zones [odb::dbBlockage_create $block [expr {[$box xMin] - $zone}] [$box yMin] $near [$box yMax]]
        } else {
            lappend escape_zones [odb::dbBlockage_create $block $near [$box yMin] [expr {[$box xMax] + $zone}] [$box yMax]]
        }

        set rows [expr {([llength $pins] + $sram_register_columns - 1) / $sram_register_columns}]
        set centre [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
        set first_row [expr {int(round(double($centre - $rows * $row_height / 2 - [lindex $site_y 1]) / $row_height))}]
        set index 0
        foreach entry $pins {
            set flop   [lindex $entry 1]
            set row    [expr {$first_row + $index / $sram_register_columns}]
            set column [expr {$index % $sram_register_columns}]
            set width  [[$flop getMaster] getWidth]
            if {$west} {
                set x [expr {[$box xMin] - $zone - $column * $pitch - $width}]
            } else {
                set x [expr {[$box xMax] + $zone + $column * $pitch}]
            }
            $flop setLocation $x [expr {[lindex $site_y 1] + $row * $row_height}]
            $flop setPlacementStatus FIRM
            incr index
        }
        incr sram_held $index
    }
    utl::info FLW 41 "$sram_held SRAM data registers held beside their pin edges"
}

# ------------------------------------------------------------------------------
# Capture corridors
# ------------------------------------------------------------------------------

# The block reached from a net through at most one gate, or NULL
proc block_reached {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
                    return [$sink getInst]
                }
            }
        }
    }
    return "NULL"
}

# A buffer named name at x y between sink and the net that sink is on
proc insert_waypoint {sink master name x y} {
    global block
    set net    [$sink getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $sink disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $sink connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    return $buffer
}

# A level that sets capture_corridors (SRAM instance, then the corridor's
# west and east edge in um) takes the write bits of that SRAM that come
# from a tile's input up one vertical corridor over the column. Each bit
# gets a buffer in the channel above its tile (below it for the tile next
# to the band) and one in the band's lowest rows, both at the bit's own x in the corridor, so that the bit runs east
# in its tile's channel, north on one M7 track, and east again in the band.
# Left to repair, the 256 bits of SRAM B took straight lines from the west
# strip to SRAM B's channel, which converged over tiles 0 to 4 at x 95 to
# 140 um, where the kernel bus rises at x 103 um; 1,400 of the 2,352
# overflow lay there (run top_route_3r).
if {[info exists capture_corridors]} {
    set dbu        [$block getDbUnitsPerMicron]
    set site_y     [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set waypoint   [[ord::get_db] findMaster $capture_corridor_buffer]
    set band_y     [expr {[[$block getDieArea] yMax] - int($north_band * $dbu)}]
    set waypoints  0
    set corridor_index 0
    dict for {sram_name corridor} $capture_corridors {
        incr corridor_index
        set sram [$block findInst $sram_name]
        if {$sram eq "NULL"} {
            utl::error FLW 43 "capture corridor: no instance $sram_name"
        }
        set bits {}
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set flop [sram_register $iterm]
            if {$flop eq "NULL"} continue
            set d [$flop findITerm D]
            set tile [block_reached [$d getNet]]
            if {$tile eq "NULL"} continue
            lassign [$flop getLocation] fx fy
            lappend bits [list $fy $fx $flop $tile [[$iterm getMTerm] getName]]
        }
        if {![llength $bits]} {
            utl::error FLW 44 "capture corridor: no tile input reaches $sram_name"
        }
        # The highest register takes the corridor's west track, so that the
        # bits turning east in the band do not cross
        set bits [lsort -real -decreasing -index 0 $bits]
        lassign $corridor west east
        set step [expr {($east - $west) / [llength $bits]}]
        set index 0
        foreach bit $bits {
            lassign $bit fy fx flop tile pin
            set x    [expr {int(($west + ($index + 0.5) * $step) * $dbu)}]
            set lane [expr {$index % 6}]
            set tile_box [$tile getBBox]
            if {[$tile_box yMax] < $band_y} {
                set channel_row [expr {([$tile_box yMax] - $site_y + $row_height - 1) / $row_height + 4 + $lane}]
            } else {
                # The tile below the band uses the channel under it
                set channel_row [expr {([$tile_box yMin] - $site_y) / $row_height - 5 - $lane}]
            }
            set band_row    [expr {($band_y - $site_y + $row_height - 1) / $row_height + 4 + $lane}]
            set name [string map {[ _ ] _} capture_corridor_${corridor_index}_$pin]
            set upper [insert_waypoint [$flop findITerm D] $waypoint ${name}_band $x [expr {$site_y + $band_row * $row_height}]]
            set lower [insert_waypoint [$upper findITerm A] $waypoint ${name}_channel $x [expr {$site_y + $channel_row * $row_height}]]
            lappend held $upper $lower
            incr waypoints 2
            incr index
        }
    }
    utl::info FLW 45 "$waypoints capture corridor buffers placed"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven \
    -skip_io

foreach flop $held {
    $flop setPlacementStatus PLACED
}
if {[info exists escape_zones]} {
    foreach zone $escape_zones {
        odb::dbBlockage_destroy $zone
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_column_width [report_file global.chains.rpt] $scan_chain_tail

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Ports are buffered after stitching, so each scan output gets its buffer too
buffer_ports -inputs -outputs

global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_supplies global
check_constraints global

estimate_parasitics -placement
write_report global.timing.rpt {
    report_worst_slack -max
    report_tns
}

save_stage 4_global.odb
