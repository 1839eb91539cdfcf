# ==============================================================================
# vandalia_edc.settings.tcl    Top flow settings by stage
# ==============================================================================

source flow/outline.tcl

set design_top           vandalia_edc
set func_sdc             constraints/vandalia_edc.func.sdc
set flavours             {L SL}
set asynchronous_inputs  {rst_n}

# The SRAM models have one typical view, which serves both corners here and
# takes a 10% derate in the SDC. The tile's views come from its own run,
# routed unless the make variable TILE_VIEW_DIR names the placed abstract.
set kit_views            $::env(FLOW_HOME)/platforms/asap7
set tile_views           build/views
if {[info exists ::env(TILE_VIEW_DIR)]} {
    set tile_views       $::env(TILE_VIEW_DIR)
}
set macros [dict create \
    fakeram7_64x256 [dict create \
        lef     $kit_views/lef/fakeram7_64x256.lef \
        liberty [dict create SS $kit_views/lib/NLDM/fakeram7_64x256.lib FF $kit_views/lib/NLDM/fakeram7_64x256.lib]] \
    fakeram7_128x64 [dict create \
        lef     $kit_views/lef/fakeram7_128x64.lef \
        liberty [dict create SS $kit_views/lib/NLDM/fakeram7_128x64.lib FF $kit_views/lib/NLDM/fakeram7_128x64.lib]] \
    edc_tile [dict create \
        lef     $tile_views/edc_tile.lef \
        liberty [dict create SS $tile_views/edc_tile_ss.lib FF $tile_views/edc_tile_ff.lib]]]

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

# Each capture channel holds, beside its SRAM's pin edge, a pin escape zone
# and five columns of the SRAM's 256 write registers, and then its share of
# the read select. SRAM A stands at the west end of the band and SRAM B east
# of the kernel store, clear of the tiles' kernel pins at about 100 um, over
# which SRAM B and its channel drew 12,757 overflow (run top_route_3). The
# other SRAM edges keep room for the grid and the rows' end caps.
set core_margin_y        0.27
set capture_sram_x       {2.0 160.0}
set capture_sram_orientation {MY R0}
set sram_escape_width    3.0
set sram_register_columns 5
set sram_register_pitch  1.62
set sram_edge_margin     2.0

# Each capture SRAM's 256 write bits rise over the column in a corridor of
# their own, where the band above has rows for their upper buffers: SRAM A's
# east of SRAM A itself, which covers the band over x 2 to 35 um, and SRAM
# B's between the kernel bus (repeaters at x 75 to 120 um) and SRAM B. The
# global router counts about 5.3 M7 tracks a micron over the tiles, so each
# corridor is made as wide as the kernel bus leaves. Corridors of 27 and
# 37.5 um west of the kernel bus left 73 overflow (run top_route_4d), these
# 18 (run top_route_4f); corridors reaching under SRAM A left 252 (run
# top_route_4e).
set capture_corridors    {u_capture.u_sram_a.u_macro {35.5 75.0} u_capture.u_sram_b.u_macro {120.0 160.0}}
set capture_corridor_buffer BUFx4f_ASAP7_75t_L
set hold_port_gates      1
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
# The band's rows end 8 um east of the nearest M7 pair against SRAM B's
# west edge, where the capture corridor's band buffers and three tree
# buffers stand, and the drop there reached 2.25% (VDD) and 2.92% (VSS)
# against 2.0% (run top_route_5c). An extra pair beside that edge
# (m7_extra_straps {157.6}, pdn.tcl) was tried in runs top_route_5g and
# 5h; in both, the ECO stage's incremental global route had not ended after
# 30 to 40 minutes, and the cause was not found, so it is not set.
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

# Global placement at one thread repeats byte for byte (global_place.tcl)
set place_threads        1
set port_register_margin 0.5

# smp_valid feeds 32 copies of the valid register, one for each 16-bit half
# of a tile's word. Held beside the port, the copies take the port's budget
# over a short wire and reach the west edge with the whole cycle; placed by
# their loads, the copies far from the port missed setup by 33 ps (run
# top_cts_3).
set port_copy_ports      {smp_valid}
set scan_chains          8
set scan_column_width    4.0
set scan_buffer          BUFx2_ASAP7_75t_L

# Top chain c runs through the top's own flops first, then through chain c
# of tiles 0 to 15 in turn, as the RTL joins them.
set scan_chain_tail      {g_tile\[0\].u_tile}
set max_fanout           24

# A repeater at least every 150 um on every net. The routed krn_swap net
# reached tile 15 after 1.46 ns from one driver, and the ECO's timing repair
# left the 480 um wire from tile 0 to tile 15 without one (runs top_route_1t
# and top_route_2).
set max_wire_um          150
set setup_margin_ps      50
set clock_wire_layer     M5
set max_routing_layer    M7

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tiles stay on the macro tree, which is balanced against the insertion
# delay that their timing views carry. The SRAMs join the register tree. A
# binary tree of the tiles' own down the column (cts.tcl, block_column_masters
# with column_feed_max) is off: in trial top_cts_9d it brought the pins
# within 8.3 ps on placement estimates, but the global routes took them
# 386.6 to 433.4 ps apart, the wires over the tiles having M7 only, and the
# column shared no clock path with the top's registers but the port.
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set clock_bottom_layer   M4
set register_tree_macros {fakeram7_64x256 fakeram7_128x64}
set macro_clock_pin      clk

# Each SRAM is clocked this far ahead of the earliest register that drives
# its inputs, by a buffer of its own. The SRAM models want 50 ps of hold and
# 50 ps of setup and give read data 218 ps after the clock, so a lead of
# 100 ps lets the registers' clock-to-output meet the hold window without
# hold buffers, and still brings the read data after the hold window of the
# registers that take them. Each SRAM's branch is a chain of clock buffers,
# at most 40, from a tree net that arrives 40 ps ahead of the
# target, at least one buffer every 40 um.
set sram_clock_lead_ps   100
set sram_chain_slack_ps  40
set sram_chain_spacing_um 40
set sram_chain_max       40

# Output registers are kept within 35 ps of the registers' mean clock
# arrival at each corner, inside the 50 ps that sign-off allows, and input
# registers up to 40 ps ahead of it, where the zero minimum input delay
# needs no hold buffer. A register outside moves to a leaf net within 30 um,
# each leaf taking at most 6 more.
set port_register_window_ps 35
set port_input_lead_ps      40
set port_register_reach_um  30
set port_register_leaf_extra 6

# Cells are not mirrored after placement and the tree (place.tcl, cts.tcl):
# the mirroring pass gave this level different databases from identical
# inputs (4,209 cells mirrored in one build, 4,208 in another), and with
# them a different tree, port skew and hold in each build of one commit
# (runs top_route_6f and release_1_0: port skew 47.7 and 68.7 ps).
set mirror_cells 0

# The port registers are balanced again on the global routes' parasitics
# (global_route.tcl).
set route_balance_ports     1

# A leaf whose port registers all miss their band is tried on the nets of
# up to three other tree buffers within 120 um (clock_balance.tcl), after
# the tree. The same move on the global routes left no port register
# beyond 50 ps there (runs top_route_5e and 5g), but run top_route_5g's ECO
# then needed 1,495 hold buffers, against 191 without it (run
# top_route_5d), and its incremental route did not end; it stays off.
set port_leaf_reach_um      120
set port_leaf_trials        3
set route_balance_leaves    0

# A buffer every 80 um along the trunk down the column. Closer buffers only
# deepen a tree that is already balanced to the tiles' insertion delay.
set tree_buffer_distance 80

# A tree net of at least four sinks whose sinks' centre lies more than
# 60 um from its driver gets a relay buffer among its far sinks (cts.tcl):
# the 90 um net into SRAM A's channel read 275.6 ps of clock-pin slew at TT
# (run top_route_5d). Bounding every clock wire at 60 um instead
# unbalanced the tree (run top_route_5f).
set clock_relay_distance_um 60
set clock_relay_min_sinks   4

# Leaf clusters of at most 10 registers within 15 um. With 16 within 25 um,
# 133 port registers stayed more than 50 ps from the mean after the tree,
# against 12 with the smaller clusters (run top_route_3).
set tree_cluster_size    10
set tree_cluster_span    15

set tree_margin_ps       20
set route_margin_ps      10
set hold_margin_ps       10

# Delay cells that hold repair puts on a net into a tile's pin move beside
# the pin when the first of them lies more than 20 um from it, and hold is
# repaired again there (common.tcl, global_route.tcl): delay cells placed at
# the driver drove the kernel bus, and the routed top of run top_route_9a
# read 2.34 ns of slew at one of them. The tiles' clock pins are no longer
# brought to one arrival after the tree (cts.tcl, block_balance_masters),
# but on the global routes.
set hold_block_masters   {edc_tile}
set hold_block_reach_um  20

# Hold repair may add buffers for up to 35% of the cells, about 4,500.
# Before repair the tree leaves 1,256 hold endpoints at FF: 482 input
# registers and 389 DAC registers, many on leaves that arrive up to 60 ps
# late, 137 capture registers, about 70 tile pins and the rest in the
# packet unit. A bound of 15% stopped repair at 3,313 buffers with 85 ps
# still missing (run top_route_3). The late leaves are the open fault.
set hold_buffer_percent  35

# Hold is repaired on the global routes (global_route.tcl), not after the
# tree, with 16 ps more into the tiles' pins for the estimate's error
# against the extracted wires.
set route_hold_repair    1
set route_block_hold_ps  16

# The tiles' clock pins are brought within 4 ps of the latest on the global
# routes, by at most 8 buffers each (global_route.tcl).
set route_block_masters      {edc_tile}
set route_block_tolerance_ps 4
set route_block_max          8

# Hold repair takes the kit's delay cells. With buffers alone it put 6,645
# on 1,234 endpoints, more than five each (run top_route_3).
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment     0.25

# Over the tiles the global router counts M7 at about 42% of its tracks:
# with the tiles taken out of the database, M7 counted 3,196,409 resources
# over the die, and 1,822,747 with them, though the tiles' abstract blocks
# only M1 to M6 and M7 is free over them but for the top's straps. The
# trial route of run top_route_4t used at most a quarter of the M7 tracks
# over tile 0. A reserve of 25% on top of that undercount left SRAM A's
# corridor (39.5 um, 256 bits) short over tile 0, and the router pushed 18
# nets into the west strip, each of which crosses the tile's edge on M6
# (run top_route_4f). M7 keeps no reserve. Giving it back by region outside
# the tiles is not possible: the router's region adjustment raised M7 to
# 69,742,586 resources (run top_route_5a).
set route_layer_adjustments {M7 0.0}

# Global routing runs up to M8 with no capacity there, because the global
# router counts its top layer's tracks short: with M7 on top, the top's
# vertical nets were pushed onto the tiles' blocked M3 and M5.
set route_guard_layer    M8

# Fifty congestion iterations took 55 minutes for 5,785 overflow, against
# 7 minutes for 6,844 with fifteen, and detailed routing cleared the
# latter to 25 shorts (run top_route_1t).
set route_congestion_iterations 15

# The repair on global-route parasitics had not finished its first pass
# after 40 minutes, since detoured guides put 20,859 nets over their limits
# (run top_route_1). The top is repaired on extracted wires after detailed
# routing, where the routes are known.
set route_repair         0

# The ECO stage (eco.tcl) repairs the routed top on its extracted wires,
# and the final stage takes its database.
set eco_repair           1

# Slew is repaired to 10% inside the limit at global route, because the
# extracted wires of the final database load some nets more than the
# estimate does.
set slew_margin_pct      10

# Fill comes in every threshold flavour in use, since the filler placer
# matches the implant of the cells on either side.
set fill_masters         {FILLER FILLERxp5}
