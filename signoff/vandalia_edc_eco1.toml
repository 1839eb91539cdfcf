# ==============================================================================
# vandalia_edc_eco1.toml    Top sign-off of functional ECO 1
# ==============================================================================

include = ["signoff/vandalia_edc.limits.toml", "signoff/vandalia_edc_eco1.frozen.toml"]
design  = "eco/design.json"

# The routed tile's hand-off views; CI gives build/edc_tile, the placed
# tile's abstract, with -D tile_views=build/edc_tile.
[vars]
tile_views = "build/views"

[files]
synth = "build/vandalia_edc_eco1/1_synth.v"
odb   = "build/vandalia_edc_eco1/9_final.odb"
gds   = "build/vandalia_edc_eco1/9_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is release 1.1's routed top, copied to one path by the ECO's
# make rules, archived for a release and rebuilt otherwise (eco/eco.mk). The
# ECO adds the patch's cells and two scan flops, removes the logic that the
# patch leaves without loads, and refills the rows around the new cells.
# Sign-off counts neither added cells nor fillers as placement changes, so
# the removed and renamed cells and the added registers are excepted.
# The table itself is written from the stage's own reports
# (scripts/eco_frozen.py) into the file included above.

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# No start cell moves. The patch's 1,200 cells, its 2 registers, the 880
# buffers between start nets and new cells and repair's buffers bound the
# added cells; the 1,214 cells left without loads and the 2 renamed
# registers the removed ones; the new, changed and emptied nets the
# rerouted ones (run eco1_route_9: 2,129, 1,216 and 4,692).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2300

[[goal]]
figure = "cells_removed"
max    = 1250

[[goal]]
figure = "nets_rerouted"
max    = 5000

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vandalia_edc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vandalia_edc.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports sit with the packet streams at the north and south edges and
# take their budget in both modes.
[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode keeps the functional budgets.
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["dac_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["pkt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The tile is hardened on its own and placed 16 times. Its views come from
# its own run.
[[macro]]
name = "edc_tile"
lef  = "$tile_views/edc_tile.lef"
gds  = "$tile_views/edc_tile.gds"
lib  = { slow = "$tile_views/edc_tile_ss.lib", typical = "$tile_views/edc_tile_tt.lib", fast = "$tile_views/edc_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The interface specification calls rst_n asynchronous; it reaches only the
# two-stage reset synchronizer. Found unlisted by the trial sign-off run of
# run top_route_1.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_n"]
modes  = ["func"]
reason = "asynchronous reset input, taken by the two-stage reset synchronizer only"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The top's chains end at tile 0's scan inputs, which the tile reads only
# while scan_en is high.
[[inserted]]
hold   = { scan_en = 0, "g_tile[0].u_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement, ending at tile 0's scan inputs"

# ------------------------------------------------------------------------------
# Register polarity
# ------------------------------------------------------------------------------

# The scan flop has only QN, and synthesis maps every flop with its inverter
# on the D side so that QN drives ports and links directly. Each register
# therefore holds the complement of the RTL's, and what it feeds is compared
# over random cycles where the proof cannot match the states.
[[retimed]]
registers = ["*"]
reason    = "every flop holds the complement of its RTL register (inverter moved to the D side)"
