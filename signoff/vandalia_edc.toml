# ==============================================================================
# vandalia_edc.toml    Top sign-off configuration
# ==============================================================================

include = "signoff/vandalia_edc.limits.toml"
design  = "design.json"

# The routed tile's hand-off views; CI gives build/edc_tile, the placed
# tile's abstract, with -D tile_views=build/edc_tile.
[vars]
tile_views = "build/views"

[files]
synth = "build/vandalia_edc/1_synth.v"
odb   = "build/vandalia_edc/9_final.odb"
gds   = "build/vandalia_edc/9_final.gds"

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
# take half the mode's period in both modes.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift mode every port but the clock and reset takes half the period.
[[timing.port]]
name      = ["scan_*", "smp_*", "dac_*", "pkt_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
