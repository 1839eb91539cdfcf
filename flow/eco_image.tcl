# ==============================================================================
# eco_image.tcl    Layout picture around an ECO's new cells
# ==============================================================================

source flow/common.tcl
source flow/vandalia_edc.eco1.tcl

read_db $::env(ECO_BUILD)/9_final.odb
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The box around every new cell and added register, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $::env(ECO_PREFIX)* $name] || [string match *FILLER* $name]} {
        if {$name ni $eco_added_registers} continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {$eco_image_margin_um * $micron}]
set area [list [expr {($x0 - $margin) / $micron}] [expr {($y0 - $margin) / $micron}] \
               [expr {($x1 + $margin) / $micron}] [expr {($y1 + $margin) / $micron}]]
utl::info FLW 111 "eco image: area $area um"

save_image -area $area -resolution $::env(RESOLUTION) $::env(ECO_BUILD)/eco_area.png

# The same area with only the patch's cells, the added registers and the
# macros left, and no wires, in memory alone, since the picture cannot
# highlight cells without the GUI
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] || $name in $eco_added_registers} continue
    if {[string match $::env(ECO_PREFIX)* $name] && ![string match *FILLER* $name]} continue
    odb::dbInst_destroy $inst
}
save_image -area $area -resolution $::env(RESOLUTION) -display_option {Layers/* false} $::env(ECO_BUILD)/eco_patch.png
