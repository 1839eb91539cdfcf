# ==============================================================================
# vandalia_edc.eco1.tcl    Settings of functional ECO 1
# ==============================================================================

# Added registers are the same scan flop as every swapped register, on a
# leaf of the ungated tree.
set scan_flop_master     SDFHx1_ASAP7_75t_L
set leaf_clock_pattern   clknet_leaf_*

# Fillers are removed within 4 um of each new cell, which leaves the
# legalizer the sites that it needs nearby, and only there.
set eco_fill_window_um   4.0

# The picture of the change spans the new cells with 10 um around them.
set eco_added_registers  {u_packet_unit.request_refused$_SDFFE_PP0P_ u_packet_unit.response_header[21]$_DFFE_PP_}
set eco_image_margin_um  10

# Repair of the patch holds slew 30% inside the limit and setup 40 ps inside
# it, as the released ECO stage does, for the reroute that follows.
set eco_slew_margin_pct  30
set eco_setup_margin_ps  40

# The buffer between a start net and the new cells that it feeds
set eco_fanout_buffer    BUFx4f_ASAP7_75t_L

# On the extracted wires setup is repaired 20 ps inside the limit, for the
# reroute of the few nets that the repair changes.
set eco_route_setup_margin_ps 20
