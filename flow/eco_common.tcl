# ==============================================================================
# eco_common.tcl    Name and net procedures of the ECO stages
# ==============================================================================

# Names are looked up without the escapes that the database keeps before
# brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# New names take the escapes that the database keeps before brackets, as
# the netlist reader wrote every other name.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Each net's pins with their cells' places: a net whose pins change is
# routed again.
proc net_snapshot {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Fillers within a window of the cells given are removed. The windows are
# kept in bins of the window's size, so that each filler is compared with
# the few windows near it.
proc remove_fillers_near {cells window_um} {
    set block  [ord::get_db_block]
    set window [expr {int($window_um * [$block getDbUnitsPerMicron])}]
    set bins [dict create]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set bin_x [expr {$x / $window}]
        set bin_y [expr {$y / $window}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict lappend bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}] [list $x $y]
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *FILLER_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set key [expr {$x / $window}],[expr {$y / $window}]
        if {![dict exists $bins $key]} continue
        foreach centre [dict get $bins $key] {
            lassign $centre centre_x centre_y
            if {abs($x - $centre_x) <= $window && abs($y - $centre_y) <= $window} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}
