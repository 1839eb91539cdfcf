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
