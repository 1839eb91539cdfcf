# ==============================================================================
# fix.tcl    Last repair on the routed database, rerouting only what changed
# ==============================================================================

# The repair stage on extracted wires (eco.tcl) routes every net again, and
# that full reroute moves slack and slew by tens of picoseconds: run
# top_route_10b's repair stage left setup -31.2 ps, hold -5.4 ps, 25 slew
# pins and one capacitance pin on its own extraction, each on a path or net
# that it had repaired on its estimates. This stage takes that routed
# database, repairs the misses that remain on its extraction, and routes
# again only the nets whose pins or cells changed: the other nets keep
# their detailed wires, and with them their extracted delays.
#
# A stage that ends with any setup, hold, slew or capacitance miss on its
# extraction still saves its database, for sign-off and flat timing to
# measure, and lists the misses in 8_fix.violations, which fails the
# sign-off target.

source flow/common.tcl
source flow/$level.fix.tcl
file delete -force $build_dir/8_fix.violations
load_stage 8_eco.odb
set ::clock_tree_built 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The repair stage's extraction of its own database (8_eco.spef) is read,
# and the database is not extracted here: extraction in this session left
# the routed wires in a form that the detailed router then read as 777,147
# violations, against none on the database as loaded. Nets that repair
# changes are estimated from their placement; the rest keep their
# extracted wires.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_eco.spef
}

# The SDC is read on the extracted wires, as sign-off reads it, so that its
# port budgets count from the register that is nearest the mean clock
# arrival on those wires (eco.tcl), and the extraction is read again for
# the SDC's port loads.
read_constraints $func_sdc
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_eco.spef
}

# Setup at SS, hold at FF, and the slew and capacitance misses
proc timing_figures {} {
    return [list \
        [sta::worst_slack_cmd max] \
        [sta::worst_slack_cmd min] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

proc figures_text {figures} {
    lassign $figures setup hold slew cap
    return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
}

set before_figures [timing_figures]
utl::info FLW 150 "fix: [figures_text $before_figures] on the repair stage's wires"
write_report fix.before.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1
}

# ------------------------------------------------------------------------------
# Netlist snapshot
# ------------------------------------------------------------------------------

# Each net's pins with their cells' places and masters. A net whose
# snapshot changes loses its wires and is routed again; the rest keep
# theirs. (The repair stage, eco.tcl, keeps the same snapshot.)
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

proc changed_nets {} {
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

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew and capacitance first, on the extracted wires and, for the nets that
# repair changes, their placement estimates. Inside an incremental global
# route, repair built the changed nets' trees from the routes that the
# router had loaded, and stopped on a net whose guides reached one of its
# seven pins (RSZ-0074); outside it, it resized drivers and left the
# nets' trees to their Steiner estimates.
set wire_options {}
if {[info exists max_wire_um]} {
    set wire_options [list -max_wire_length $max_wire_um]
}
repair_design -slew_margin $fix_slew_margin_pct {*}$wire_options

# The pins still over the slew limit, as the timer reports them
proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# A net with one load that still breaks the slew limit is longer on its
# route than on its estimate, so repair left it: run top_route_10b's
# capture corridor nets ran 216 to 335 um of guides for 86 um between
# their pins. Such a net gets a buffer halfway between its driver and its
# load, which splits the routed length in two.
set split 0
set block_micron [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster $fix_split_buffer]
set split_nets [dict create]
foreach pin [slew_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $split_nets [$net getName]]} continue
    dict set split_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        utl::info FLW 158 "fix: $pin over the slew limit on [$net getName], not a net of one driver and one load"
        continue
    }
    if {[$net getSigType] eq "CLOCK"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set load [expr {[$iterm isOutputSignal] ? [lindex [$net getITerms] 0] : $iterm}]
    if {$load eq $driver} {
        set load [lindex [$net getITerms] 1]
    }
    lassign [$load getAvgXY] found load_x load_y
    incr split
    set buffer [odb::dbInst_create $block $split_master fix_split_$split]
    set output [odb::dbNet_create $block fix_split_net_$split]
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $load disconnect
    [$buffer findITerm Y] connect $output
    $load connect $output
    utl::info FLW 159 [format "fix: %s over the slew limit, buffer fix_split_%d halfway along %s, %.1f um between its pins" \
        $pin $split [$net getName] [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($block_micron)}]]
}
utl::info FLW 160 "fix: $split nets over the slew limit split by a buffer"

# Setup and hold inside an incremental global route, which keeps track of
# the nets that they change.
set_global_route_layers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_eco.spef
}
repair_timing -setup -setup_margin $fix_setup_margin_ps -repair_tns 100 -skip_buffer_removal

# Hold, with the kit's delay cells, and into the hardened blocks with the
# margin that the level names on top of the SDC's uncertainty: the
# uncertainty is set for repair only, and sign-off reads the SDC alone.
unset_dont_use $hold_cells
set sdc_file [open $func_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
    utl::error FLW 151 "fix: no hold uncertainty in $func_sdc"
}
set block_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fix_block_masters} {
        lappend block_clock_pins [get_pins [$inst getName]/$macro_clock_pin]
    }
}
if {![llength $block_clock_pins]} {
    utl::error FLW 152 "fix: no instance of $fix_block_masters"
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $fix_block_hold_margin_ps}] $block_clock_pins
repair_timing -hold -hold_margin $fix_hold_margin_ps -max_buffer_percent $hold_buffer_percent
unset_clock_uncertainty -hold $block_clock_pins

set repaired_figures [timing_figures]
utl::info FLW 153 "fix: [figures_text $repaired_figures] after repair, changed nets on their placement estimates"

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

# Only the changed nets lose their wires. Each is routed again by the
# incremental global router once one of its pins has been taken off and
# put back inside the incremental route, which tells the router of the
# nets that changed before it started too.
set changed [changed_nets]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] end]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
utl::info FLW 154 "fix: $added cells added, [llength $changed] nets changed and routed again, the rest keep their wires"

global_route -end_incremental -congestion_report_file [report_file fix.congestion.rpt]

# The changed nets' guides against their pins' half perimeter, to show a
# detour before the detailed route takes it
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

set file [open [report_file fix.nets.rpt] w]
puts $file [format "%-48s %10s %10s" net guides_um pins_um]
foreach name $changed {
    set net [$block findNet $name]
    puts $file [format "%-48s %10.1f %10.1f" $name [guide_length_um $net] [pin_span_um $net]]
}
close $file

# ------------------------------------------------------------------------------
# Detailed routing of the changed nets
# ------------------------------------------------------------------------------

# The database ahead of detailed routing, to restart the route from
save_stage 8_fix.guides.odb

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
detailed_route \
    -output_drc           [report_file fix.drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose              1

if {![design_is_routed]} {
    utl::error FLW 155 "fix: nets are left unrouted"
}
global_connect
check_supplies fix

write_report fix.area.rpt {
    report_design_area
    report_cell_usage
}

# Saved ahead of the extraction below, which drops the router's patches.
save_stage 8_fix.odb

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_fix.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_fix.spef
}
set after_figures [timing_figures]
write_report fix.after.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1
}
lassign $after_figures setup hold slew cap
set misses {}
if {$setup < 0} { lappend misses [format "setup %.1f ps" [expr {$setup * 1e12}]] }
if {$hold < 0}  { lappend misses [format "hold %.1f ps" [expr {$hold * 1e12}]] }
if {$slew > 0}  { lappend misses "slew $slew pins" }
if {$cap > 0}   { lappend misses "capacitance $cap pins" }
if {[llength $misses]} {
    set file [open $build_dir/8_fix.violations w]
    puts $file [join $misses "\n"]
    close $file
    utl::warn FLW 156 "fix: misses on the extracted wires: [join $misses {, }]"
} else {
    utl::info FLW 157 "fix: [figures_text $after_figures] on the extracted wires"
}
