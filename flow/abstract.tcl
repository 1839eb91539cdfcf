# ==============================================================================
# abstract.tcl    Tile abstract and timing models for the top
# ==============================================================================

source flow/common.tcl
set view $::env(VIEW)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $build_dir/$abstract_source
    write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef.tmp
    file rename -force $build_dir/$design_top.lef.tmp $build_dir/$design_top.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner. The clock port gets no
# driving cell, which the model would count into every arc, and the top
# applies its own uncertainty and derates.
read_db $build_dir/$abstract_source
read_libraries $view
set_wire_models

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]
estimate_parasitics -placement

write_timing_model -library_name ${design_top}_$view -cell_name $design_top \
    $build_dir/${design_top}_$view.lib.tmp
file rename -force $build_dir/${design_top}_$view.lib.tmp $build_dir/${design_top}_$view.lib
