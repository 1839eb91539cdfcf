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

# Hold into the tiles reads worse on the flat netlist than through the
# tile's timing model, and the ECO stage repairs the paths into the tiles'
# pins with a margin for it (eco.tcl). With 8 ps, flat timing of the release
# run release_1_0 read +1.0 ps from the top into the tiles and -2.0 ps on
# the link from tile 4's next_field[18] into tile 5, which the model read
# +18.0 ps: 20 ps apart. Of those, about 6 ps are the launch, whose single
# clock-to-output table in the model is the late one (158.9 ps at FF against
# 153 ps flat before derates), about 8 ps the 5% derates on the tile's own
# clock and data paths, which the model's scalar hold check does not carry,
# and about 7 ps the capture tile's own clock and data paths before
# derates, which the model reads shorter (not broken down further; the model
# is written with an ideal clock edge at the tile's pin). With 16 ps,
# about 330 of the 3,152 tile input pins of that run fall below the repair's
# target, against 85 with 8 ps.
set block_hold_masters   {edc_tile}
set block_hold_margin_ps 16
