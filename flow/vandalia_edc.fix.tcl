# ==============================================================================
# vandalia_edc.fix.tcl    Top settings of the last repair stage only
# ==============================================================================

# Read by fix.tcl after the level's settings, so that a change here redoes
# the last repair stage and what follows it, and none of the stages before.

# The stage reroutes only the nets that it changes, so its margins cover
# the error of a new net's placement estimate against its routed wire, not
# the loss of a full reroute that the repair stage's margins cover
# (vandalia_edc.eco.tcl).
set fix_setup_margin_ps      10
set fix_slew_margin_pct      10

# Hold is repaired 8 ps inside the limit: with 4 ps, a path whose first net
# was routed again for a resized load came 5.5 ps faster than its estimate
# and held by 0.4 ps (run top_route_10d); with 8 ps the stage read +5.0 ps
# on its own extraction.
set fix_hold_margin_ps       8

# Hold into the tiles is repaired with 6 ps more than the SDC's
# uncertainty: flat timing of run top_route_10b read hold at FF through the
# tile's views within 0.3 ps of the flat netlist.
set fix_block_masters        {edc_tile}
set fix_block_hold_margin_ps 6

# A net of one driver and one load still over the slew limit after repair
# gets a buffer halfway between its pins (fix.tcl), of the capture
# corridors' kind.
set fix_split_buffer         BUFx4f_ASAP7_75t_L
