# ==============================================================================
# views.tcl    Hand-off views of a routed level
# ==============================================================================

source flow/common.tcl
set view     $::env(VIEW)
set view_dir build/views
file mkdir $view_dir

read_db $build_dir/9_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef.tmp
    file rename -force $view_dir/$design_top.lef.tmp $view_dir/$design_top.lef
    exit
}

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

if {$view eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/$design_top.v.tmp
    file rename -force $view_dir/$design_top.v.tmp $view_dir/$design_top.v
    file copy -force $build_dir/9_final.spef $view_dir/$design_top.spef
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner. The clock port gets no
# driving cell, which the model would count into every arc, and the user of
# the model applies its own uncertainty and derates.
read_libraries $view
read_spef $build_dir/9_final.spef

# The views carry the boundary tables below: the tile's derates inside the
# checks, the clock pin's and each input's slew, the early clock-to-output
# at FF and setup guards. Without them (0), the view is the raw model,
# which read hold across the tiles' boundary 12 to 18 ps better than flat
# timing (release 1.1's views); with them, the views read the same
# netlists within 1 ps of flat for hold (run top_route_8a's netlists).
set model_boundary_tables 1

# Tables of the rewritten model (see below): the clock port's slew from none
# to past the 60 ps that the top's clock pins are held to at TT, each input's
# slew up to the kit's limit, the tile's derates (its SDC's), and the output
# arrival that each corner's view carries.
set model_clock_slews_ps  {0 30 60 90}
set model_data_slews_ps   {0 40 120 320}
set model_derate_early    0.95
set model_derate_late     1.05
set model_output_arrival  {ss late tt late ff early}
set model_load_ff         5
# Inputs that the sign-off modes hold constant have no arcs
set model_constant_inputs {scan_en}
# Guards on the setup side. On the routed netlists of a clean build of
# commit 8d4011f, with views written as below but without guards, the top
# through the model read setup at SS up to 4.6 ps better than flat timing
# (tile to tile: 2.4 ps at the capture tile, whose clock reaches its first
# buffer through the top's wire and the tile's own as one net, flat, and
# from an ideal ramp at the pin in the view session; 2.2 ps on the launch,
# where the top's first wire delays less behind the model's output table
# than behind the tile's own output buffer), and top to tile 1.9 ps. Each
# setup margin takes 4 ps more, and each late clock-to-output 3 ps more.
# Hold at FF read within 1 ps of flat without a guard.
set model_setup_guard_ps       4.0
set model_late_output_guard_ps 3.0

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load $model_load_ff [all_outputs]

# The model's raw arcs: setup and hold of each input as single numbers at
# one input slew (setup at the kit's 320 ps slew limit, hold at none), and
# each output's clock-to-output as the late arrival, all with the clock
# port at no slew and without the tile's derates, which the writer sets
# aside. With no input slew given, the model hid a 4.39 ns slew at tile
# 15's krn_swap that cost 460 ps inside the tile (run top_route_2).
set boundary_slew_ps 320
set_input_transition -max $boundary_slew_ps [all_inputs -no_clocks]

set raw_model $view_dir/${design_top}_$view.raw.lib
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $raw_model.tmp
file rename -force $raw_model.tmp $raw_model

# Without the boundary tables (model_boundary_tables 0), the view is the
# raw model, whose input pins get the kit's slew limit so that the user's
# slew check sees them: the views of release 1.1.
if {!$model_boundary_tables} {
    set model [open $raw_model]
    set text [read $model]
    close $model
    regsub -all {(\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : $boundary_slew_ps;\n" text
    set model [open $view_dir/${design_top}_$view.lib.tmp w]
    puts -nonewline $model $text
    close $model
    file rename -force $view_dir/${design_top}_$view.lib.tmp $view_dir/${design_top}_$view.lib
    exit
}

# ------------------------------------------------------------------------------
# Boundary arcs as the flat netlist times them
# ------------------------------------------------------------------------------

# The raw model read hold across the tiles' boundary 12 to 20 ps better than
# flat timing of the routed netlists (run top_route_7b): its scalar checks
# carry none of the tile's 5% derates, which the top's derates do not reach
# either (they scale delays, not checks); its clock-to-output is the late
# arrival at every corner; and its arcs take the clock port at no slew,
# where the top's tree brings the clock with tens of ps of slew that delay
# the tile's first clock buffers. Each arc is measured again here, on the
# same parasitics, and the model's tables are rewritten
# (flow/model_tables.py):
# - each input's setup and hold margin with the tile's derates, as a table
#   over the clock port's slew and the input's own slew;
# - each output's clock-to-output without derates (the top applies its own
#   to the model's delay arcs), as a table over the clock port's slew and
#   the load, from the arrival that is safe for the check that binds at
#   this corner: the early one for hold at FF, the late one elsewhere.
# Margins come from port slacks against a zero input delay (hold margin =
# -slack, setup margin = period - slack) and arrivals from port slacks
# against a zero output delay.
set margins_file $view_dir/${design_top}_$view.margins
set margins [open $margins_file.tmp w]
puts $margins "corner $view"
puts $margins "clock_slews $model_clock_slews_ps"
puts $margins "data_slews $model_data_slews_ps"
puts $margins "output_arrival [dict get $model_output_arrival $view]"
puts $margins "load $model_load_ff"

proc finite {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 94 "views: $what reads '$value', no finite timing"
    }
    return $value
}

set clock_port  [get_ports clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $model_constant_inputs} {
        lappend data_inputs $port
    }
}
set outputs [all_outputs]

# Clock-to-output, without derates
set_output_delay 0 -clock clk $outputs
foreach clock_slew $model_clock_slews_ps {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set setup [get_property $port slack_max_$rf]
            set hold  [get_property $port slack_min_$rf]
            # An output that no register drives (a constant) has no arc, as
            # in the raw model; one with a late arrival has an early one too
            if {![string is double -strict $setup] || abs($setup) > 1e6} continue
            set late  [expr {1000.0 - $setup}]
            set early [finite $hold "$name $rf hold"]
            puts $margins [format "output %s %s %s %.5f %.5f" $name $rf $clock_slew $early $late]
        }
    }
}
unset_output_delay $outputs

# Setup and hold margins, with the tile's derates
set_timing_derate -early $model_derate_early -cell_delay
set_timing_derate -late  $model_derate_late  -cell_delay
set_timing_derate -early $model_derate_early -net_delay
set_timing_derate -late  $model_derate_late  -net_delay
set_input_delay 0 -clock clk $data_inputs
foreach clock_slew $model_clock_slews_ps {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $model_data_slews_ps {
        set_input_transition $data_slew $data_inputs
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set setup [get_property $port slack_max_$rf]
                set hold  [get_property $port slack_min_$rf]
                # An input with no path to a register (a feedthrough or an
                # unused bit) has no check, as in the raw model
                if {[string is double -strict $setup] && abs($setup) < 1e6} {
                    puts $margins [format "setup %s %s %s %s %.5f" $name $rf $clock_slew $data_slew [expr {1000.0 - $setup}]]
                }
                if {[string is double -strict $hold] && abs($hold) < 1e6} {
                    puts $margins [format "hold %s %s %s %s %.5f" $name $rf $clock_slew $data_slew [expr {-$hold}]]
                }
            }
        }
    }
}
close $margins
file rename -force $margins_file.tmp $margins_file

# The rewritten model. Its input pins get the kit's slew limit, so that the
# user's slew check sees them.
exec /usr/bin/python3 flow/model_tables.py --raw $raw_model --margins $margins_file \
    --max-transition $boundary_slew_ps --setup-guard $model_setup_guard_ps \
    --late-output-guard $model_late_output_guard_ps --out $view_dir/${design_top}_$view.lib.tmp
file rename -force $view_dir/${design_top}_$view.lib.tmp $view_dir/${design_top}_$view.lib
