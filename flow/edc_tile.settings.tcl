# ==============================================================================
# edc_tile.settings.tcl    Tile flow settings by stage
# ==============================================================================

source flow/outline.tcl

set design_top           edc_tile
set func_sdc             constraints/edc_tile.func.sdc
set flavours             {L SL}
set macros               {}
set asynchronous_inputs  {}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set rtl_files            [concat rtl/edc_clock_gate.sv [lsort [glob -nocomplain rtl/edc_tile_*.sv]] rtl/edc_tile.sv]
set blackbox_modules     {}
set synth_flavour        L
set synth_period_ps      1000
set carry_prefix         kogge-stone

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQNx1 and swapped
# for SDFHx1 at the floorplan.
set synth_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHL* DLL*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is sized for the placed design, which carries about 1% more cell
# area than the scan netlist after port buffers and timing repair.
set target_utilization   0.58
set expected_growth      1.01
set core_margin_x        1.08
set core_margin_y        1.08
set macro_row_halo       2.0
set tap_distance         25

set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_pitch            0.432

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width           0.018
# M5 straps every 2.7 um, each with a via stack down to the rails, hold the
# tile's 0.5% share of the static drop. At 5.4 um VSS dropped 0.52%.
set m5_strap_width       0.12
set m5_strap_spacing     0.072
set m5_strap_pitch       2.7
set m5_strap_offset      1.5
set m6_strap_width       0.288
set m6_strap_spacing     0.096
set m6_strap_pitch       2.7
set m6_strap_offset      0.7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*}
set place_density        0.66
set port_register_margin 0.5
set scan_chains          8
set scan_column_width    4.0
set scan_buffer          BUFx2_ASAP7_75t_L
set scan_chain_tail      {}
set max_fanout           24
set clock_wire_layer     M5
set max_routing_layer    M6

# Repair aims 50 ps past zero, which the clock tree's skew and the routed
# wires take back later.
set setup_margin_ps      50

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set clock_bottom_layer   M4
set register_tree_macros {}
set macro_clock_pin      clk

# A buffer every 20 um along the branches keeps long wires out of the tree.
# Wire delay does not scale with the corner as cell delay does, so long
# branches put the port registers at different distances from the mean
# arrival at SS and at FF.
set tree_buffer_distance 20
set tree_cluster_size    16
set tree_cluster_span    25

# Setup margins after the tree and at global route. The hold margin covers
# the few picoseconds that hold inside a tile loses when the tile is timed
# flat with the top.
set tree_margin_ps       20
set route_margin_ps      10
set hold_margin_ps       10
set hold_buffer_percent  20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment     0.25

# Slew is repaired to 10% inside the limit at global route, because the
# extracted wires of the final database load some nets more than the
# estimate does.
set slew_margin_pct      10

# Fill comes in every threshold flavour in use, since the filler placer
# matches the implant of the cells on either side.
set fill_masters         {FILLER FILLERxp5}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The outline and pins are fixed from the floorplan on, so the top can be
# planned from the placed tile.
set abstract_source      5_place.odb
