# ==============================================================================
# trace_chains.tcl    Scan chain lengths and inversions from a netlist
# ==============================================================================

# Each chain is followed back from its scan_out port through scan flops,
# repeaters and lockup latches. A hardened block on the way adds the length
# and inversion of its own chain of the same number.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set chains 8

set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
    set file [open $::env(BLOCK_CHAINS)]
    foreach word [split [string trim [read $file]]] {
        regexp {^\+(length|invert)(\d+)=(\d+)$} $word -> key chain value
        dict set block_chains $key $chain $value
    }
    close $file
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set words {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length 0
    set invert 0
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {"scan_in\[$chain\]" ni $ports} {
                error "chain $chain starts at [$net getName], not at scan_in\[$chain\]"
            }
            break
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        switch -regexp -- $master {
            {^SDF} {
                incr length
                set invert [expr {!$invert}]
                set net [input_net $inst SI]
            }
            {^(BUF|HB)} {
                set net [input_net $inst A]
            }
            {^(INV|CKINV)} {
                set invert [expr {!$invert}]
                set net [input_net $inst A]
            }
            {^(DLL|DHL)} {
                set net [input_net $inst D]
            }
            default {
                if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner]} {
                    error "chain $chain runs through [$inst getName] ($master)"
                }
                if {![dict exists $block_chains length $inner]} {
                    error "chain $chain enters $master, whose chains are not given"
                }
                incr length [dict get $block_chains length $inner]
                set invert [expr {$invert ^ [dict get $block_chains invert $inner]}]
                set net [input_net $inst "scan_in\[$inner\]"]
            }
        }
        if {$length > 100000} {
            error "chain $chain does not end"
        }
    }
    lappend words "+length$chain=$length" "+invert$chain=$invert"
    puts [format "chain %d  length %5d  inverts %d" $chain $length $invert]
}

set out [open $::env(CHAINS) w]
puts $out [join $words]
close $out
