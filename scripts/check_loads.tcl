# ==============================================================================
# check_loads.tcl    Loads of kernel, strobe and valid registers
# ==============================================================================

# A register's loads are the cell inputs and block outputs that its output
# reaches through buffers and inverters. The scan input of the next flop in a
# chain is a load like any other.

set level    $::env(LEVEL)
set netlist  $::env(NETLIST)
set report   $::env(REPORT)
set limit    24

# ------------------------------------------------------------------------------
# Register classes
# ------------------------------------------------------------------------------

# Registers are named after the net they drive, so a class is a pattern on
# the instance name with its escapes removed.
set classes(edc_tile) {
    shadow            {^kernel\.(shadow|quadratic_recoder\[\d+\]\.recoder\.coefficient)\[}
    active_tap        {^fir\[\d+\]\.phase\.tap\[}
    active_linear     {^kernel\.linear\[}
    active_quadratic  {^kernel\.phase\[\d+\]\.active_quadratic\[}
    active_offset     {^kernel\.offset\[}
    strobe            {^kernel\.strobe\[}
    valid             {^(valid\[|out_valid\$)}
}
set classes(vandalia_edc) {
    staging           {^krn_data\[}
    kernel_load       {^krn_load\$}
    swap_strobe       {^(krn_swap\$|u_swap_ctrl\.fire\[)}
    input_valid       {^(g_accept\[\d+\]\.valid_copy|sample_valid\[)}
    dac_valid         {^dac_valid\$}
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {[file extension $netlist] eq ".odb"} {
    read_db $netlist
} else {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $netlist
    link_design $level
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Load count
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Loads of a net and of every repeater behind it
proc count_loads {net} {
    set loads 0
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend pending {*}[output_nets $inst]
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                incr loads
            }
        }
    }
    return $loads
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
    }
}
set registers [lsort -dictionary -index 0 $registers]

set out [open $report w]
puts $out [format "%-56s %-18s %6s %7s %6s" register class loads fanout limit]

set failed 0
set summary {}
foreach {class pattern} $classes($level) {
    set count 0
    set worst 0
    set worst_name -
    set worst_fanout 0
    foreach entry $registers {
        lassign $entry name inst
        if {![regexp $pattern $name]} continue
        set loads 0
        set fanout 0
        foreach net [output_nets $inst] {
            incr loads [count_loads $net]
            incr fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
        incr count
        if {$loads > $worst} {
            set worst $loads
            set worst_name $name
        }
        set worst_fanout [expr {max($worst_fanout, $fanout)}]
        set flag [expr {$loads > $limit ? "  OVER" : ""}]
        puts $out [format "%-56s %-18s %6d %7d %6d%s" $name $class $loads $fanout $limit $flag]
        if {$loads > $limit} {
            puts "FAIL $name has $loads loads, limit $limit"
            set failed 1
        }
    }
    if {$count == 0} {
        puts "FAIL class $class matches no register ($pattern)"
        set failed 1
    }
    lappend summary [list $class $count $worst $worst_fanout $worst_name]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set lines [list \
    "" \
    "Loads through buffers and inverters, and direct net fanout, $level" \
    "netlist $netlist" \
    [format "%-18s %9s %10s %11s %6s  %s" class registers "max loads" "max fanout" limit "worst register"]]
foreach row $summary {
    lassign $row class count worst worst_fanout worst_name
    lappend lines [format "%-18s %9d %10d %11d %6d  %s" $class $count $worst $worst_fanout $limit $worst_name]
}
foreach line $lines {
    puts $out $line
    puts $line
}
close $out

puts [expr {$failed ? "FAIL loads $level" : "PASS loads $level"}]
exit $failed
