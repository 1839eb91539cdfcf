# ==============================================================================
# global_place.tcl    Global placement, scan stitching and port buffers
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl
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
    }
}
utl::info FLW 40 "[llength $held] port registers held beside their pins"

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
