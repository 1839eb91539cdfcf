# ==============================================================================
# flat_timing.tcl    Flat timing of the top with its tiles
# ==============================================================================

# One mode and one corner per session, so that the fast corner never takes a
# latency or a clock-to-output of the slow one.
set mode            $::env(MODE)
set corner          $::env(CORNER)
set top_netlist     $::env(TOP_NETLIST)
set tile_netlist    $::env(TILE_NETLIST)
set tile_parasitics $::env(TILE_PARASITICS)
set top_parasitics  $::env(TOP_PARASITICS)
set report          $::env(REPORT)
# A session reads the tiles either as their netlist and parasitics (flat) or
# as the timing model of this corner (TILE_MODEL), as the top's sign-off
# does, so that the two can be compared by boundary class.
set tile_model      ""
if {[info exists ::env(TILE_MODEL)]} {
    set tile_model  $::env(TILE_MODEL)
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit's SIMPLE libraries carry timing groups on output pins
suppress_msg 1212

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit/asap7sc7p5t_[format $group $vt $corner]
    }
}

# The SRAMs have a typical view only, which serves both corners
foreach sram {fakeram7_128x64 fakeram7_64x256} {
    read_liberty $kit/$sram.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

if {$tile_model ne ""} {
    read_liberty $tile_model
} else {
    read_verilog $tile_netlist
}
read_verilog $top_netlist
link_design vandalia_edc

set tiles [get_cells -filter "ref_name == edc_tile" *]
if {[llength $tiles] != 16} {
    error "[llength $tiles] tile instances linked, 16 expected"
}

if {$top_parasitics eq "none" && $tile_parasitics eq "none"} {
    puts "note: no parasitics read, wires count as zero load and clocks are ideal"
    set ::clock_tree_built 0
} else {
    read_spef $top_parasitics/$corner.spef
    if {$tile_model eq ""} {
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $tile_parasitics/$corner.spef
        }
    }
    set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the clock arrival of the register nearest the
# mean arrival of the top's own registers, as in the top's sign-off, where
# the tiles are blocks whose registers the mean leaves out. Read flat, the
# SDC's reference would take the tiles' registers into the mean as well,
# 57 ps later at SS than the top's own (release run release_1_0), and every
# port path would move by as much against the top's sign-off. The SDC is
# read with that one reference replaced.
# A clock pin that no rising clock edge reaches (in shift mode, behind a
# gate that the mode holds) reads infinite arrivals and has none.
proc clock_pin_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach time [list $late $early] {
        if {![string is double -strict $time] || abs($time) > 1e9} {
            return ""
        }
    }
    return [expr {($late + $early) / 2.0}]
}

proc top_port_reference {clock} {
    global port_reference
    if {!$::clock_tree_built} {
        set port_reference "none (ideal clock)"
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set top {}
    set all {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram7_* [get_property $cell ref_name]]} continue
        set arrival [clock_pin_arrival $pin]
        if {$arrival eq ""} continue
        lappend all $arrival
        if {[string match g_tile* $name]} continue
        lappend top [list $name $arrival]
    }
    if {![llength $top]} {
        error "no top register with a clock arrival"
    }
    set sum 0.0
    foreach entry $top {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $top]}]
    set flat_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set best {}
    foreach entry [lsort -index 0 $top] {
        lassign $entry name arrival
        set off [expr {abs($arrival - $mean)}]
        if {![llength $best] || $off < [lindex $best 0]} {
            set best [list $off $name $arrival]
        }
    }
    lassign $best off name arrival
    set port_reference [format "%s at %.1f ps; mean of %d top registers %.1f ps, of all %d registers %.1f ps" \
        $name $arrival [llength $top] $mean [llength $all] $flat_mean]
    return [list -clock $clock -reference_pin [get_pins $name]]
}

# Shift mode holds the scan enable at 1, and with it the test enable (SE)
# of every integrated clock gate, which then passes its clock unchanged.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# the registers behind the gates would have no clock and their paths would
# go untimed: in shift mode, on the top's placed netlist and the routed
# tile of a clean build of commit 8d4011f, 104 of the top's 2,270 registers
# and 9,088 of the tiles' 30,112 had no clock arrival. The clock reaches
# them through the same CLK to GCLK arc whatever SE holds, so each gate's
# SE pin alone is held at 0 here, which lets the clock through as in
# silicon; the gates' enable checks are then those of func mode. In func
# mode SE is 0 already. A register with no clock arrival after that fails
# the session. They are held before the SDC is read, since its port
# reference takes the registers' clock arrivals.
suppress_msg 1521
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $gate_enables]} {
    set_case_analysis 0 $gate_enables
}
puts "note: [llength $gate_enables] clock gates' test enables held at 0"

set sdc_file [open constraints/vandalia_edc.$mode.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set replaced [regsub -all {\[at_mean_arrival clk\]} $sdc_text {[top_port_reference clk]} sdc_text]
if {$replaced != 1} {
    error "constraints/vandalia_edc.$mode.sdc: $replaced port references found, 1 expected"
}
set sdc_copy [file rootname $report].sdc
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $sdc_copy
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {[clock_pin_arrival $pin] eq ""} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] register clock pins have no clock arrival, first: [lrange $unclocked 0 4]"
    }
}


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Paths that cross a tile boundary, by direction. Tile to tile are the
# neighbour and wrap links, which are found from the tile registers because
# two -through points on one net match nothing. The other two directions
# name their top end as well, or the worst neighbour link would stand in
# for them.
set tile_inputs    [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs   [get_pins -of_objects $tiles -filter "direction == output"]
set tile_registers {}
set top_registers  {}
foreach cell [all_registers -cells] {
    if {[string match g_tile* [get_full_name $cell]]} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set srams      [get_cells -filter "ref_name =~ fakeram7_*" *]
set top_starts [concat $top_registers $srams [all_inputs -no_clocks]]
set top_ends   [concat $top_registers $srams [all_outputs]]
if {$tile_model eq ""} {
    set crossings [dict create \
        "top to tile"  [list -from $top_starts -through $tile_inputs] \
        "tile to top"  [list -from $tile_registers -through $tile_outputs -to $top_ends] \
        "tile to tile" [list -from $tile_registers -through $tile_inputs]]
} else {
    # Through the model, a tile's inputs are endpoints and its clock pin
    # starts the paths from its outputs.
    set tile_clocks [get_pins -of_objects $tiles -filter "name == clk"]
    set crossings [dict create \
        "top to tile"  [list -from $top_starts -to $tile_inputs] \
        "tile to top"  [list -from $tile_clocks -through $tile_outputs -to $top_ends] \
        "tile to tile" [list -from $tile_clocks -to $tile_inputs]]
}

proc worst {delay name args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        # Through the model, a class can have no path in shift mode: the
        # tile's views carry the arcs of func mode (scan enable held at 0),
        # so its scan inputs and outputs have none. Flat, every class has.
        if {$::tile_model ne "" && $name ne "all"} {
            return none
        }
        error "no $delay path found, $name"
    }
    return $worst
}

proc slack_text {value} {
    if {$value eq "none"} {
        return [format "%10s" none]
    }
    return [format "%10.1f" $value]
}

set out [open $report w]
if {$tile_model eq ""} {
    puts $out "Flat timing, mode $mode, corner $corner"
    puts $out "top        $top_netlist"
    puts $out "tile       $tile_netlist"
    puts $out "parasitics $top_parasitics $tile_parasitics"
} else {
    puts $out "Timing through the tile's model, mode $mode, corner $corner"
    puts $out "top        $top_netlist"
    puts $out "tile model $tile_model"
    puts $out "parasitics $top_parasitics"
}
puts $out "port budgets from $port_reference"
puts "note: port budgets from $port_reference"
close $out

set setup_all [worst max all]
set hold_all  [worst min all]
foreach delay {max min} {
    report_checks -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report
}
set lines [list \
    [format "%-6s %-6s %-14s %10s %10s" mode corner paths "setup WNS" "hold WNS"] \
    [format "%-6s %-6s %-14s %10.1f %10.1f" $mode $corner all $setup_all $hold_all]]

dict for {name through} $crossings {
    lappend lines [format "%-6s %-6s %-14s %s %s" $mode $corner $name \
        [slack_text [worst max $name {*}$through]] [slack_text [worst min $name {*}$through]]]
    set out [open $report a]
    puts $out "\nWorst paths $name"
    close $out
    foreach delay {max min} {
        report_checks -path_delay $delay {*}$through -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}

set out [open $report a]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out

set failed [expr {$setup_all < 0 || $hold_all < 0}]
set what [expr {$tile_model eq "" ? "flat timing" : "timing through the model"}]
puts [expr {$failed ? "FAIL $what $mode $corner" : "PASS $what $mode $corner"}]
exit $failed
