# ==============================================================================
# vandalia_edc.settings.tcl    Top flow settings by stage
# ==============================================================================

source flow/outline.tcl

set design_top           vandalia_edc
set func_sdc             constraints/vandalia_edc.func.sdc
set flavours             {L SL}
set asynchronous_inputs  {rst_n}

# The SRAM models have one typical view, which serves both corners here and
# takes a 10% derate in the SDC. The tile's views come from its own run.
set kit_views            $::env(FLOW_HOME)/platforms/asap7
set macros [dict create \
    fakeram7_64x256 [dict create \
        lef     $kit_views/lef/fakeram7_64x256.lef \
        liberty [dict create SS $kit_views/lib/NLDM/fakeram7_64x256.lib FF $kit_views/lib/NLDM/fakeram7_64x256.lib]] \
    fakeram7_128x64 [dict create \
        lef     $kit_views/lef/fakeram7_128x64.lef \
        liberty [dict create SS $kit_views/lib/NLDM/fakeram7_128x64.lib FF $kit_views/lib/NLDM/fakeram7_128x64.lib]] \
    edc_tile [dict create \
        lef     build/edc_tile/edc_tile.lef \
        liberty [dict create SS build/edc_tile/edc_tile.ss.lib FF build/edc_tile/edc_tile.ff.lib]]]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set rtl_files            [lsort [glob rtl/*.sv]]
set blackbox_modules     {edc_tile}
set synth_flavour        L
set synth_period_ps      1000
set carry_prefix         kogge-stone
set synth_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHL* DLL*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Room on an SRAM's pin edge for the hold buffers of its inputs, about five
# for each, and room on its other edges for the grid and the rows' end caps.
set core_margin_y        0.27
set sram_pin_margin      10.0
set sram_edge_margin     2.0
set macro_row_halo       1.0
set tap_distance         25

set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_pitch            0.432

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width           0.018
set m7_strap_width       0.544
set m7_strap_spacing     0.192
set m7_strap_edge        3.0
set m7_strap_count       20
set m8_strap_width       1.6
set m8_strap_spacing     0.8
set m8_strap_pitch       20.0
set m8_strap_offset      5.0
set m9_strap_width       1.6
set m9_strap_spacing     0.8
set m9_strap_pitch       20.0
set m9_strap_offset      5.0
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114

set sram_m5_width        0.12
set sram_m5_spacing      0.072
set sram_m5_pitch        2.7
set sram_m5_offset       0.5
set sram_m6_width        0.288
set sram_m6_spacing      0.096
set sram_m6_pitch        2.7
set sram_m6_offset       0.7
set sram_grid_halo       1.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*}
set place_density        0.60
set port_register_margin 0.5
set scan_chains          8
set scan_column_width    4.0
set scan_buffer          BUFx2_ASAP7_75t_L

# Top chain c runs through the top's own flops first, then through chain c
# of tiles 0 to 15 in turn, as the RTL joins them.
set scan_chain_tail      {g_tile\[0\].u_tile}
set max_fanout           24
set setup_margin_ps      50
set clock_wire_layer     M5
set max_routing_layer    M7
