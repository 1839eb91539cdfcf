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

# Setup is repaired 40 ps inside the limit and slew 20% inside it, because
# the ECO's full reroute took up to 29 ps from the repaired setup slack
# (run top_route_6c: +13.6 ps on the extracted wires before the reroute,
# -15.3 ps at sign-off, from pkt_out_ready into the packet unit's output
# registers) and left 12 pins up to 16% over the slew limit.
set route_margin_ps         40
set slew_margin_pct         20
