# ==============================================================================
# vandalia_edc.eco.tcl    Top settings of the ECO stage only
# ==============================================================================

# Read by eco.tcl after the level's settings, so that a change here redoes
# the ECO stage and what follows it, and none of the stages before it.

# The port registers are balanced a last time on the extracted wires, whose
# full reroute takes the moved clock pins (eco.tcl). After the balance on
# global-route parasitics, sign-off found 81 port registers beyond 50 ps of
# the registers' mean arrival (run top_route_6a).
set eco_balance_ports       1

# On the extracted wires a leaf may take up to 12 more port registers, and
# fill to 28 registers, as many as the tree's largest leaf holds: with the 6
# of the earlier stages, leaf 210 in the east strip took six registers of a
# late leaf and refused the last four of another, which sign-off then found
# 68.7 ps after the mean, the only port registers beyond 50 ps (release run
# release_1_0). Filling to 24, the same ECO on that run's routed database
# left two of the four there (65.3 ps).
set port_register_leaf_extra 12
set port_register_leaf_max   28

# A port register still more than 40 ps from the mean after the balance
# tries the leaves within 80 um (eco.tcl). The limit lies 10 ps inside
# sign-off's 50 ps, for the leaf nets that the stage times on placement
# estimates until its reroute. A leaf that those moves would fill beyond
# port_register_leaf_max keeps its own registers, and the moved ones go to
# second buffers beside its buffer, of a stronger master than the leaf's,
# since the moved registers lie further from it than its own.
set eco_rescue_limit_ps     40
set eco_second_buffer       BUFx16f_ASAP7_75t_L
set eco_rescue_reach_um     80

# Then a leaf whose port registers all come at least 8 ps before their band
# at SS is delayed by up to six buffers ahead of its leaf buffer (eco.tcl).
set clock_pad_buffer        BUFx4f_ASAP7_75t_L
set clock_pad_min_ps        8
set clock_pad_max           6

# Setup is repaired 40 ps inside the limit and slew 30% inside it, because
# the ECO's full reroute took up to 29 ps from the repaired setup slack
# (run top_route_6c: +13.6 ps on the extracted wires before the reroute,
# -15.3 ps at sign-off, from pkt_out_ready into the packet unit's output
# registers) and left 12 pins up to 16% over the slew limit; at 20%, run
# top_route_7a left 2 pins 1% over it, on a hold buffer's wire into tile 0.
set route_margin_ps         40
set slew_margin_pct         30

# Hold into the registers below the clock nets that the ECO's clock edits
# changed is repaired with 12 ps more (eco.tcl): such a net is timed on its
# placement estimate until the reroute, and in run top_route_7a one came
# 11 ps later routed, leaving a scan path 1.2 ps short of hold.
set edited_clock_hold_margin_ps 12

# A register clock pin over 55 ps at SS on the extracted wires gets a relay
# over the far sinks of its net (eco.tcl): 60 ps are allowed at TT, which
# ran 8% below SS on the pins of run top_route_7a.
set clock_slew_relay_ps 55

# Hold into the tiles is repaired with 16 ps more (eco.tcl) for the loss
# of the full reroute that follows the repair, not for the tile's model:
# the model read hold across the boundary 12 to 20 ps better than flat
# timing until its views took the tile's derates, the clock pin's slew and,
# at FF, the early clock-to-output (views.tcl; on the routed tile of a clean
# build of commit 8d4011f at FF, the derates add about 7 ps to each input's
# hold margin, 30 ps of clock slew about 3.5 ps more, and the early
# clock-to-output comes 7 ps before the late one). In run top_route_7b the
# ECO repaired the path from sample_raw[60] into tile 1 to +26 ps with the
# SDC's 8 ps of uncertainty on its estimates, and sign-off read +10.8 ps on
# the routed database: about 15 ps lost in the reroute. Flat timing
# compares the model with the netlist by boundary class (scripts/
# model_compare.py), which judges whether this margin may come down.
set block_hold_masters   {edc_tile}
set block_hold_margin_ps 16

# A changed net whose guides run over 2.5 times its pins' half perimeter and
# over 100 um is routed once more, and the changed nets are repaired on
# their guides in up to three rounds before detailed routing (eco.tcl). In
# the release run release_1_2, 61 nets were longer than 100 um and 2.5
# times their pin box after the stage, against 3 before it.
set eco_detour_ratio        2.5
set eco_detour_um           100
set eco_guide_rounds        3
